# Release 1.4: the ports' reset mend, in a new run of the cluster's layout
# around release 1.3's partition, with the top's spare groups added again

PRT := $(BUILD)/ports
PRT_PATCH := eco/port_reset.patch
PRT_SRC := $(PRT)/src
PRT_RTL := $(addprefix $(PRT_SRC)/,$(RTL))
# The run, from synthesis to the filled layout, and the release: the run's
# layout with its spare groups
PRT_RUN := $(PRT)/run/bpd_cluster
PRT_TOP := $(PRT)/bpd_cluster
PRT_PART := $(PRT)/bpd_partition
PRT_LEVELS := bpd_cluster_ports

.PHONY: ports-src ports-partition ports-run ports-cluster ports-views ports-layouts ports-pictures \
	function-bpd_cluster_ports

# Sources of release 1.4: release 1.2's sources with the mend applied
$(PRT_SRC)/stamp: $(ECO_SRC)/stamp $(call stale,$(PRT)/stamps/src,$(ECO_RTL) $(ECO_PATCH) $(PRT_PATCH))
	rm -rf $(PRT_SRC)
	mkdir -p $(PRT_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(PRT_SRC)/
	patch -d $(PRT_SRC) -p1 --no-backup-if-mismatch < $(PRT_PATCH)
	touch $@
	$(call record,$(PRT)/stamps/src,$(ECO_RTL) $(ECO_PATCH) $(PRT_PATCH))

ports-src: $(PRT_SRC)/stamp

# Release 1.3's partition, whose final views stand in for the abstract in
# every stage of the run; the run reads them from beside it
PRT_PART_FILES := bpd_partition.lef bpd_partition_ss.lib bpd_partition_tt.lib bpd_partition_ff.lib

$(PRT_PART)/abstract/bpd_partition_ss.lib: $(SPR_PART)/views/bpd_partition_ss.lib
	rm -rf $(PRT_PART) $(PRT)/run/bpd_partition
	mkdir -p $(PRT_PART)/abstract $(PRT)/run
	cp -r $(SPR_PART)/views $(PRT_PART)/views
	cp $(addprefix $(SPR_PART)/views/,$(PRT_PART_FILES)) $(PRT_PART)/abstract/
	ln -s ../bpd_partition $(PRT)/run/bpd_partition

ports-partition: $(PRT_PART)/abstract/bpd_partition_ss.lib

# Synthesis of the mended RTL, as release 1.1's top
PRT_SYNTH_INPUTS := $(PRT_RTL) $(filter-out $(RTL),$(TOP_SYNTH_INPUTS))
PRT_VIEWS := $(abspath $(PRT_PART)/views)

$(PRT_RUN)/synth/synth.v: $(PRT_SRC)/stamp $(PRT_PART)/abstract/bpd_partition_ss.lib \
		$(call stale,$(PRT_RUN)/stamps/synth,$(PRT_SYNTH_INPUTS))
	$(call synth_run,bpd_cluster,$(abspath $(PRT_RTL)),$(CURDIR)/constraints/bpd_cluster/func.sdc,$(CURDIR)/$(PRT_RUN)/synth,0,0,\
		bpd_partition,$(CURDIR)/$(PRT_PART)/abstract/bpd_partition_ss.lib,$(CURDIR)/$(PRT_PART)/abstract/bpd_partition.lef)
	$(call record,$(PRT_RUN)/stamps/synth,$(PRT_SYNTH_INPUTS))

# The run: release 1.1's scripts of the top, stage by stage, with release
# 1.3's partition
PRT_PLACE_INPUTS := $(FLOW_COMMON) $(TOP_SDC) flow/bpd_cluster/setup.tcl flow/bpd_cluster/scan.tcl \
	flow/bpd_cluster/place.tcl
PRT_LATE_INPUTS := $(FLOW_COMMON) $(TOP_SDC) flow/bpd_cluster/setup.tcl flow/bpd_cluster/corners.tcl \
	$(PRT_PART)/views/bpd_partition_ss.lib $(PRT_PART)/views/bpd_partition_ff.lib

$(PRT_RUN)/floorplan/bpd_cluster.odb: $(PRT_RUN)/synth/synth.v $(call stale,$(PRT_RUN)/stamps/floorplan,$(TOP_FLOORPLAN_INPUTS))
	mkdir -p $(PRT_RUN)/floorplan
	$(call pnr_run,ports/run/bpd_cluster,flow/bpd_cluster/floorplan.tcl,$(PRT_RUN)/floorplan/floorplan.log)
	$(call record,$(PRT_RUN)/stamps/floorplan,$(TOP_FLOORPLAN_INPUTS))

$(PRT_RUN)/place/bpd_cluster.odb: $(PRT_RUN)/floorplan/bpd_cluster.odb $(call stale,$(PRT_RUN)/stamps/place,$(PRT_PLACE_INPUTS))
	mkdir -p $(PRT_RUN)/place
	$(call pnr_run,ports/run/bpd_cluster,flow/bpd_cluster/place.tcl,$(PRT_RUN)/place/place.log)
	$(call record,$(PRT_RUN)/stamps/place,$(PRT_PLACE_INPUTS))

$(PRT_RUN)/cts/bpd_cluster.odb: $(PRT_RUN)/place/bpd_cluster.odb $(call stale,$(PRT_RUN)/stamps/cts,$(PRT_LATE_INPUTS) flow/bpd_cluster/cts.tcl)
	mkdir -p $(PRT_RUN)/cts
	PARTITION_TIMING_VIEWS=$(PRT_VIEWS) $(call pnr_run,ports/run/bpd_cluster,flow/bpd_cluster/cts.tcl,$(PRT_RUN)/cts/cts.log)
	$(call record,$(PRT_RUN)/stamps/cts,$(PRT_LATE_INPUTS) flow/bpd_cluster/cts.tcl)

$(PRT_RUN)/route/bpd_cluster.odb: $(PRT_RUN)/cts/bpd_cluster.odb $(call stale,$(PRT_RUN)/stamps/route,$(PRT_LATE_INPUTS) flow/bpd_cluster/route.tcl)
	mkdir -p $(PRT_RUN)/route
	PARTITION_TIMING_VIEWS=$(PRT_VIEWS) $(call pnr_run,ports/run/bpd_cluster,flow/bpd_cluster/route.tcl,$(PRT_RUN)/route/route.log)
	$(call record,$(PRT_RUN)/stamps/route,$(PRT_LATE_INPUTS) flow/bpd_cluster/route.tcl)

$(PRT_RUN)/eco/bpd_cluster.odb: $(PRT_RUN)/route/bpd_cluster.odb $(call stale,$(PRT_RUN)/stamps/eco,$(PRT_LATE_INPUTS) flow/bpd_cluster/eco.tcl)
	mkdir -p $(PRT_RUN)/eco
	ECO_FROM=route ECO_TO=eco PARTITION_TIMING_VIEWS=$(PRT_VIEWS) \
	  $(call pnr_run,ports/run/bpd_cluster,flow/bpd_cluster/eco.tcl,$(PRT_RUN)/eco/eco.log)
	$(call record,$(PRT_RUN)/stamps/eco,$(PRT_LATE_INPUTS) flow/bpd_cluster/eco.tcl)

$(PRT_RUN)/eco2/bpd_cluster.odb: $(PRT_RUN)/eco/bpd_cluster.odb $(call stale,$(PRT_RUN)/stamps/eco2,$(PRT_LATE_INPUTS) flow/bpd_cluster/eco.tcl)
	mkdir -p $(PRT_RUN)/eco2
	ECO_FROM=eco ECO_TO=eco2 PARTITION_TIMING_VIEWS=$(PRT_VIEWS) \
	  $(call pnr_run,ports/run/bpd_cluster,flow/bpd_cluster/eco.tcl,$(PRT_RUN)/eco2/eco.log)
	$(call record,$(PRT_RUN)/stamps/eco2,$(PRT_LATE_INPUTS) flow/bpd_cluster/eco.tcl)

$(PRT_RUN)/final/final.gds: $(PRT_RUN)/eco2/bpd_cluster.odb $(call stale,$(PRT_RUN)/stamps/final,$(PRT_LATE_INPUTS) \
		flow/bpd_cluster/final.tcl flow/common/stream.py)
	mkdir -p $(PRT_RUN)/final
	PARTITION_TIMING_VIEWS=$(PRT_VIEWS) $(call pnr_run,ports/run/bpd_cluster,flow/bpd_cluster/final.tcl,$(PRT_RUN)/final/final.log)
	$(call record,$(PRT_RUN)/stamps/final,$(PRT_LATE_INPUTS) flow/bpd_cluster/final.tcl flow/common/stream.py)

ports-run: $(PRT_RUN)/final/final.gds

# The top's spare groups on the run's final layout, planned and placed as
# in release 1.3, then fill and GDS
$(PRT_TOP)/plan/plan.tcl: $(PRT_RUN)/final/final.gds $(call stale,$(PRT_TOP)/stamps/plan,scripts/spare_plan.py spares.mk)
	mkdir -p $(PRT_TOP)/plan
	$(PYTHON) scripts/spare_plan.py --def $(PRT_RUN)/final/final.def \
	  --lefs $(SPARE_KIT_LEFS) $(PRT_PART)/views/bpd_partition.lef --groups $(SPARE_TOP_GROUPS) \
	  --radius $(SPARE_TOP_RADIUS) --near-logic $(SPARE_TOP_NEAR_LOGIC) --tcl $@.tmp --table $(PRT_TOP)/plan/groups.tsv \
	  > $(PRT_TOP)/plan/plan.log 2>&1 || { cat $(PRT_TOP)/plan/plan.log; exit 1; }
	cat $(PRT_TOP)/plan/plan.log
	mv $@.tmp $@
	$(call record,$(PRT_TOP)/stamps/plan,scripts/spare_plan.py spares.mk)

$(PRT_TOP)/spares/bpd_cluster.odb: $(PRT_TOP)/plan/plan.tcl \
		$(call stale,$(PRT_TOP)/stamps/spares,$(SPR_TOP_INPUTS) $(PRT_TOP)/plan/plan.tcl)
	mkdir -p $(PRT_TOP)/spares
	SPARES_START_DB=$(CURDIR)/$(PRT_RUN)/final/bpd_cluster.odb SPARES_PLAN=$(CURDIR)/$(PRT_TOP)/plan/plan.tcl \
	PARTITION_TIMING_VIEWS=$(PRT_VIEWS) \
	  $(call pnr_run,ports/bpd_cluster,flow/bpd_cluster/spares.tcl,$(PRT_TOP)/spares/spares.log)
	$(call record,$(PRT_TOP)/stamps/spares,$(SPR_TOP_INPUTS) $(PRT_TOP)/plan/plan.tcl)

$(PRT_TOP)/final/final.gds: $(PRT_TOP)/spares/bpd_cluster.odb $(call stale,$(PRT_TOP)/stamps/final,$(SPR_TOP_FINAL_INPUTS))
	mkdir -p $(PRT_TOP)/final
	PARTITION_TIMING_VIEWS=$(PRT_VIEWS) \
	  $(call pnr_run,ports/bpd_cluster,flow/bpd_cluster/spares_final.tcl,$(PRT_TOP)/final/final.log)
	$(call record,$(PRT_TOP)/stamps/final,$(SPR_TOP_FINAL_INPUTS))

ports-cluster: $(PRT_TOP)/final/final.gds

# Hand-off views of the new cluster; the partition's are release 1.3's
PRT_TOP_VIEWS_INPUTS := $(SPR_TOP_FINAL_INPUTS) $(PRT_PART)/views/bpd_partition_tt.lib flow/bpd_cluster/views.tcl

$(PRT_TOP)/views/bpd_cluster_ss.lib: $(PRT_TOP)/final/final.gds $(call stale,$(PRT_TOP)/stamps/views,$(PRT_TOP_VIEWS_INPUTS))
	mkdir -p $(PRT_TOP)/views
	for corner in FF TT SS; do \
	  VIEW_CORNER=$$corner PARTITION_TIMING_VIEWS=$(PRT_VIEWS) \
	  $(let THREADS,$(VIEWS_THREADS),$(call pnr_run,ports/bpd_cluster,flow/bpd_cluster/views.tcl,$(PRT_TOP)/views/views_$$corner.log)) \
	  || exit 1; \
	  grep -h '^views: ' $(PRT_TOP)/views/views_$$corner.log || true; \
	done
	$(call record,$(PRT_TOP)/stamps/views,$(PRT_TOP_VIEWS_INPUTS))

.PHONY: views-ports views-check-ports
views-ports: $(SPR_PART)/views/bpd_partition_ss.lib $(PRT_TOP)/views/bpd_cluster_ss.lib

views-check-ports: views-ports
	$(MAKE) --no-print-directory views-check VIEWS_CHECK_STAGES= VIEWS_PART_DIR=$(SPR_PART)/views \
	  VIEWS_TOP_DIR=$(PRT_TOP)/views VIEWS_CHECK_OUT=$(PRT)/views_check

# Pictures of the final cluster and of its spare cells alone
$(PRT_TOP)/final/bpd_cluster.png: $(PRT_TOP)/final/final.gds $(call stale,$(PRT_TOP)/stamps/final_picture,flow/common/picture.tcl)
	FLOW_ROOT=$(CURDIR) PICTURE_DEF=$(PRT_TOP)/final/final.def PICTURE_LEFS=$(CURDIR)/$(PRT_PART)/views/bpd_partition.lef \
	PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen $(OPEN_TOOL) -exit flow/common/picture.tcl > $@.log 2>&1
	$(call record,$(PRT_TOP)/stamps/final_picture,flow/common/picture.tcl)

$(PRT_TOP)/final/bpd_cluster_spares.png: $(PRT_TOP)/final/final.gds scripts/eco_picture_def.py flow/common/picture.tcl
	cut -f2 $(PRT_TOP)/plan/groups.tsv | tail -n +2 > $(PRT_TOP)/final/spare_cells.txt
	$(PYTHON) scripts/eco_picture_def.py --def $(PRT_TOP)/final/final.def --cells $(PRT_TOP)/final/spare_cells.txt \
	  --macros bpd_partition --no-supply-pins --out $(PRT_TOP)/final/spare_cells.def
	FLOW_ROOT=$(CURDIR) PICTURE_DEF=$(PRT_TOP)/final/spare_cells.def PICTURE_LEFS=$(CURDIR)/$(PRT_PART)/views/bpd_partition.lef \
	PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen $(OPEN_TOOL) -exit flow/common/picture.tcl > $@.log 2>&1

ports-pictures: $(PRT_TOP)/final/bpd_cluster.png $(PRT_TOP)/final/bpd_cluster_spares.png

ports-layouts: $(PRT_TOP)/final/final.gds $(PRT_TOP)/final/bpd_cluster.png

# Function checks of the mended RTL and benches, as CI runs them
function-bpd_cluster_ports: $(PRT_SRC)/stamp
	$(SIGNOFF) run signoff/bpd_cluster_ports.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) \
	  --out build/signoff/bpd_cluster_ports.function

# Own checks on the new top: the earlier releases' scripts on release 1.4's
# netlist and layout, with release 1.3's partition
PRT_TOP_FINAL_STAGES ?= $(SPR_PART)/final/final.gds $(SPR_PART)/views/bpd_partition_ss.lib $(PRT_TOP)/final/final.gds
PRT_GATE := GATE_PART_NETLIST=$(SPR_PART)/final/bpd_partition.v GATE_PART_CHAINS=$(SPR_PART)/final/scan_chains.txt \
	GATE_TOP_NETLIST=$(PRT_TOP)/final/bpd_cluster.v GATE_TOP_CHAINS=$(PRT_RUN)/place/scan_chains.txt GATESIM=$(PRT)/gatesim
PRT_OWN_CHECKS := ports-gatesim ports-flat-timing ports-layout-targets ports-grid-vias ports-power-ratio ports-ir-sum
.PHONY: $(PRT_OWN_CHECKS)

ports-gatesim: $(PRT_TOP_FINAL_STAGES)
	$(MAKE) --no-print-directory gatesim PART_FINAL_STAGES= TOP_FINAL_STAGES= $(PRT_GATE)

ports-flat-timing: $(PRT_TOP_FINAL_STAGES)
	$(MAKE) --no-print-directory flat-timing FLAT_STAGES= FLAT_OUT=$(PRT)/flat_timing \
	  FLAT_TOP_NETLIST=$(PRT_TOP)/final/bpd_cluster.v FLAT_TOP_SPEF=$(PRT_TOP)/final/bpd_cluster.spef \
	  FLAT_PART_NETLIST=$(SPR_PART)/views/bpd_partition.v FLAT_PART_SPEF=$(SPR_PART)/views/bpd_partition.spef

# Layout targets: the utilization of the run's floorplan, the channels,
# thresholds and clocks of the final layout, and the spares' count, mix and
# spread
ports-layout-targets: $(PRT_TOP_FINAL_STAGES)
	@mkdir -p $(PRT_TOP)/targets; status=0; \
	for run in $(PRT_TOP)/final/bpd_cluster.odb:SS:channels+slvt+clocks+spares $(PRT_TOP)/final/bpd_cluster.odb:FF:clocks; do \
	  database=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; sections=$$(echo $${rest#*:} | tr + ' '); \
	  log=$(PRT_TOP)/targets/targets_$$(basename $$(dirname $$database))_$$corner.log; \
	  TARGETS_LEVEL=bpd_cluster TARGETS_DB=$$database TARGETS_LEFS=$(SPR_PART)/views/bpd_partition.lef \
	  TARGETS_VIEWS=$(SPR_PART)/views TARGETS_CORNER=$$corner TARGETS_SECTIONS="$$sections" \
	  TARGETS_SPARE_GROUPS=$(SPARE_TOP_GROUPS) \
	  $(call check_run,scripts/layout_targets.tcl,$$log) || status=1; \
	  grep -h '^target' $$log; \
	done; \
	exit $$status

ports-grid-vias: $(PRT_TOP_FINAL_STAGES)
	$(MAKE) --no-print-directory grid-vias GRID_DEF=$(PRT_TOP)/final/final.def GRID_LEF=$(SPR_PART)/views/bpd_partition.lef

ports-power-ratio: $(PRT_TOP_FINAL_STAGES)
	POWER_SIM="$(POWER_SIM)" POWER_LAYOUT="$(POWER_LAYOUT)" \
	$(PYTHON) scripts/power_ratio.py bpd_cluster --layout $(PRT_TOP)/final --partition-layout $(SPR_PART)/final \
	  --partition-views $(SPR_PART)/views --out $(PRT)/power --threads $(POWER_THREADS) $(POWER_OPTIONS)

# The summed drop, from release 1.3's partition report and release 1.4's
# cluster report, kept for a later run
PRT_IR_REPORTS ?= build/signoff
PRT_PART_IR_REPORT ?= $(SPR_IR_REPORTS)/bpd_partition_spares/report.json

ports-ir-sum:
	$(PYTHON) scripts/ir_sum.py --partition $(PRT_PART_IR_REPORT) \
	  --cluster $(PRT_IR_REPORTS)/bpd_cluster_ports/report.json
ifneq ($(PRT_IR_REPORTS),$(PRT)/ir_sum)
	mkdir -p $(PRT)/ir_sum/bpd_partition_spares/ir $(PRT)/ir_sum/bpd_cluster_ports/ir
	cp $(PRT_PART_IR_REPORT) $(PRT)/ir_sum/bpd_partition_spares/
	cp $(dir $(PRT_PART_IR_REPORT))ir/*.log $(PRT)/ir_sum/bpd_partition_spares/ir/
	cp $(PRT_IR_REPORTS)/bpd_cluster_ports/report.json $(PRT)/ir_sum/bpd_cluster_ports/
	cp $(PRT_IR_REPORTS)/bpd_cluster_ports/ir/*.log $(PRT)/ir_sum/bpd_cluster_ports/ir/
endif

# The long ROUNDS bench on the mended RTL and on its counter mutant
.PHONY: rounds-bench-ports
rounds-bench-ports: $(PRT_SRC)/stamp
	BENCH_SIM="$(BENCH_SIM)" $(PYTHON) scripts/rounds_bench.py --design bpd_cluster_ports --sources $(PRT_SRC) \
	  --out $(PRT)/rounds_bench

# The documents' copies of the final cluster and of its spares, scaled down
# to 64 colours
.PHONY: ports-doc-pictures
ports-doc-pictures: ports-pictures
	convert $(PRT_TOP)/final/bpd_cluster.png -resize 1600x -colors 64 doc/images/bpd_cluster_ports_final.png
	convert $(PRT_TOP)/final/bpd_cluster_spares.png -resize 1600x -colors 64 doc/images/bpd_cluster_ports_spares.png
