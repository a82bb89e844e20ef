# Release 1.3: spare groups added to release 1.2's final layouts

SPR := $(BUILD)/spares
SPR_PART := $(SPR)/bpd_partition
SPR_TOP := $(SPR)/bpd_cluster
SPR_LEVELS := bpd_partition_spares bpd_cluster_spares

# Groups and spread, derived in the specification's floorplan section
SPARE_PART_GROUPS := 44
SPARE_PART_RADIUS := 25
SPARE_TOP_GROUPS := 22
SPARE_TOP_RADIUS := 60
SPARE_TOP_NEAR_LOGIC := 5
SPARE_KIT_LEFS := $(foreach flavour,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(KIT_LEF_DIR)/fakeregfile_128x64.lef $(KIT_LEF_DIR)/fakeram7_256x32.lef

.PHONY: spares-partition spares-views spares-cluster spares-layouts spares-pictures

# Plan of the partition's groups on release 1.2's final DEF
$(SPR_PART)/plan/plan.tcl: $(ECO_PART)/final/final.gds $(call stale,$(SPR_PART)/stamps/plan,scripts/spare_plan.py spares.mk)
	mkdir -p $(SPR_PART)/plan
	$(PYTHON) scripts/spare_plan.py --def $(ECO_PART)/final/final.def --lefs $(SPARE_KIT_LEFS) \
	  --groups $(SPARE_PART_GROUPS) --radius $(SPARE_PART_RADIUS) --tcl $@.tmp --table $(SPR_PART)/plan/groups.tsv \
	  > $(SPR_PART)/plan/plan.log 2>&1 || { cat $(SPR_PART)/plan/plan.log; exit 1; }
	cat $(SPR_PART)/plan/plan.log
	mv $@.tmp $@
	$(call record,$(SPR_PART)/stamps/plan,scripts/spare_plan.py spares.mk)

# The groups on release 1.2's final partition, their ties routed, then fill
# and GDS
SPR_PART_INPUTS := $(PART_LATE_INPUTS) flow/bpd_partition/spares.tcl
SPR_PART_FINAL_INPUTS := $(PART_LATE_INPUTS) flow/bpd_partition/spares_final.tcl flow/common/stream.py

$(SPR_PART)/spares/bpd_partition.odb: $(SPR_PART)/plan/plan.tcl \
		$(call stale,$(SPR_PART)/stamps/spares,$(SPR_PART_INPUTS) $(SPR_PART)/plan/plan.tcl)
	mkdir -p $(SPR_PART)/spares
	SPARES_START_DB=$(CURDIR)/$(ECO_PART)/final/bpd_partition.odb SPARES_PLAN=$(CURDIR)/$(SPR_PART)/plan/plan.tcl \
	SPARES_CHAINS=$(CURDIR)/$(ECO_PART)/final/scan_chains.txt \
	  $(call pnr_run,spares/bpd_partition,flow/bpd_partition/spares.tcl,$(SPR_PART)/spares/spares.log)
	$(call record,$(SPR_PART)/stamps/spares,$(SPR_PART_INPUTS) $(SPR_PART)/plan/plan.tcl)

$(SPR_PART)/final/final.gds: $(SPR_PART)/spares/bpd_partition.odb $(call stale,$(SPR_PART)/stamps/final,$(SPR_PART_FINAL_INPUTS))
	mkdir -p $(SPR_PART)/final
	$(call pnr_run,spares/bpd_partition,flow/bpd_partition/spares_final.tcl,$(SPR_PART)/final/final.log)
	$(call record,$(SPR_PART)/stamps/final,$(SPR_PART_FINAL_INPUTS))

$(SPR_PART)/views/bpd_partition_ss.lib: $(SPR_PART)/final/final.gds $(call stale,$(SPR_PART)/stamps/views,$(PART_VIEWS_INPUTS))
	mkdir -p $(SPR_PART)/views
	for corner in FF TT SS; do \
	  VIEW_CORNER=$$corner $(call pnr_run,spares/bpd_partition,flow/bpd_partition/views.tcl,$(SPR_PART)/views/views_$$corner.log) || exit 1; \
	done
	$(call record,$(SPR_PART)/stamps/views,$(PART_VIEWS_INPUTS))

spares-partition: $(SPR_PART)/final/final.gds
spares-views: $(SPR_PART)/views/bpd_partition_ss.lib

# Plan of the top's groups on release 1.2's final cluster, among the rows of
# the top's own logic
$(SPR_TOP)/plan/plan.tcl: $(ECO_TOP)/final/final.gds $(SPR_PART)/views/bpd_partition_ss.lib \
		$(call stale,$(SPR_TOP)/stamps/plan,scripts/spare_plan.py spares.mk)
	mkdir -p $(SPR_TOP)/plan
	$(PYTHON) scripts/spare_plan.py --def $(ECO_TOP)/final/final.def \
	  --lefs $(SPARE_KIT_LEFS) $(SPR_PART)/views/bpd_partition.lef --groups $(SPARE_TOP_GROUPS) \
	  --radius $(SPARE_TOP_RADIUS) --near-logic $(SPARE_TOP_NEAR_LOGIC) --tcl $@.tmp --table $(SPR_TOP)/plan/groups.tsv \
	  > $(SPR_TOP)/plan/plan.log 2>&1 || { cat $(SPR_TOP)/plan/plan.log; exit 1; }
	cat $(SPR_TOP)/plan/plan.log
	mv $@.tmp $@
	$(call record,$(SPR_TOP)/stamps/plan,scripts/spare_plan.py spares.mk)

# The top's groups on release 1.2's final cluster around eight spared
# partitions, then fill and GDS with the spared partition's layout
SPR_TOP_INPUTS := $(FLOW_COMMON) $(TOP_SDC) flow/bpd_cluster/setup.tcl flow/bpd_cluster/corners.tcl \
	flow/bpd_cluster/spares.tcl $(SPR_PART)/views/bpd_partition_ss.lib
SPR_TOP_FINAL_INPUTS := $(FLOW_COMMON) $(TOP_SDC) flow/bpd_cluster/setup.tcl flow/bpd_cluster/corners.tcl \
	flow/bpd_cluster/spares_final.tcl flow/common/stream.py

$(SPR_TOP)/spares/bpd_cluster.odb: $(SPR_TOP)/plan/plan.tcl \
		$(call stale,$(SPR_TOP)/stamps/spares,$(SPR_TOP_INPUTS) $(SPR_TOP)/plan/plan.tcl)
	mkdir -p $(SPR_TOP)/spares
	SPARES_START_DB=$(CURDIR)/$(ECO_TOP)/final/bpd_cluster.odb SPARES_PLAN=$(CURDIR)/$(SPR_TOP)/plan/plan.tcl \
	PARTITION_TIMING_VIEWS=$(abspath $(SPR_PART)/views) \
	  $(call pnr_run,spares/bpd_cluster,flow/bpd_cluster/spares.tcl,$(SPR_TOP)/spares/spares.log)
	$(call record,$(SPR_TOP)/stamps/spares,$(SPR_TOP_INPUTS) $(SPR_TOP)/plan/plan.tcl)

$(SPR_TOP)/final/final.gds: $(SPR_TOP)/spares/bpd_cluster.odb $(call stale,$(SPR_TOP)/stamps/final,$(SPR_TOP_FINAL_INPUTS))
	mkdir -p $(SPR_TOP)/final
	PARTITION_TIMING_VIEWS=$(abspath $(SPR_PART)/views) \
	  $(call pnr_run,spares/bpd_cluster,flow/bpd_cluster/spares_final.tcl,$(SPR_TOP)/final/final.log)
	$(call record,$(SPR_TOP)/stamps/final,$(SPR_TOP_FINAL_INPUTS))

spares-cluster: $(SPR_TOP)/final/final.gds

# Views of the spared partition and of the cluster around it
SPR_TOP_VIEWS_INPUTS := $(SPR_TOP_FINAL_INPUTS) $(SPR_PART)/views/bpd_partition_tt.lib flow/bpd_cluster/views.tcl

$(SPR_TOP)/views/bpd_cluster_ss.lib: $(SPR_TOP)/final/final.gds $(call stale,$(SPR_TOP)/stamps/views,$(SPR_TOP_VIEWS_INPUTS))
	mkdir -p $(SPR_TOP)/views
	for corner in FF TT SS; do \
	  VIEW_CORNER=$$corner PARTITION_TIMING_VIEWS=$(abspath $(SPR_PART)/views) \
	  $(let THREADS,$(VIEWS_THREADS),$(call pnr_run,spares/bpd_cluster,flow/bpd_cluster/views.tcl,$(SPR_TOP)/views/views_$$corner.log)) \
	  || exit 1; \
	  grep -h '^views: ' $(SPR_TOP)/views/views_$$corner.log || true; \
	done
	$(call record,$(SPR_TOP)/stamps/views,$(SPR_TOP_VIEWS_INPUTS))

.PHONY: views-spares views-check-spares
views-spares: $(SPR_PART)/views/bpd_partition_ss.lib $(SPR_TOP)/views/bpd_cluster_ss.lib

views-check-spares: views-spares
	$(MAKE) --no-print-directory views-check VIEWS_CHECK_STAGES= VIEWS_PART_DIR=$(SPR_PART)/views \
	  VIEWS_TOP_DIR=$(SPR_TOP)/views VIEWS_CHECK_OUT=$(SPR)/views_check

# Pictures of the final layouts and of the spares alone
$(SPR_PART)/final/bpd_partition.png: $(SPR_PART)/final/final.gds $(call stale,$(SPR_PART)/stamps/final_picture,flow/common/picture.tcl)
	FLOW_ROOT=$(CURDIR) PICTURE_DEF=$(SPR_PART)/final/final.def PICTURE_LEFS= PICTURE_PNG=$@ \
	PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen $(OPEN_TOOL) -exit flow/common/picture.tcl > $@.log 2>&1
	$(call record,$(SPR_PART)/stamps/final_picture,flow/common/picture.tcl)

$(SPR_PART)/final/bpd_partition_spares.png: $(SPR_PART)/final/final.gds scripts/eco_picture_def.py flow/common/picture.tcl
	cut -f2 $(SPR_PART)/plan/groups.tsv | tail -n +2 > $(SPR_PART)/final/spare_cells.txt
	$(PYTHON) scripts/eco_picture_def.py --def $(SPR_PART)/final/final.def --cells $(SPR_PART)/final/spare_cells.txt \
	  --out $(SPR_PART)/final/spare_cells.def
	FLOW_ROOT=$(CURDIR) PICTURE_DEF=$(SPR_PART)/final/spare_cells.def PICTURE_LEFS= PICTURE_PNG=$@ \
	PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen $(OPEN_TOOL) -exit flow/common/picture.tcl > $@.log 2>&1

$(SPR_TOP)/final/bpd_cluster_spares.png: $(SPR_TOP)/final/final.gds scripts/eco_picture_def.py flow/common/picture.tcl
	cut -f2 $(SPR_TOP)/plan/groups.tsv | tail -n +2 > $(SPR_TOP)/final/spare_cells.txt
	$(PYTHON) scripts/eco_picture_def.py --def $(SPR_TOP)/final/final.def --cells $(SPR_TOP)/final/spare_cells.txt \
	  --macros bpd_partition --no-supply-pins --out $(SPR_TOP)/final/spare_cells.def
	FLOW_ROOT=$(CURDIR) PICTURE_DEF=$(SPR_TOP)/final/spare_cells.def PICTURE_LEFS=$(CURDIR)/$(SPR_PART)/views/bpd_partition.lef PICTURE_PNG=$@ \
	PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen $(OPEN_TOOL) -exit flow/common/picture.tcl > $@.log 2>&1

spares-pictures: $(SPR_PART)/final/bpd_partition.png $(SPR_PART)/final/bpd_partition_spares.png \
	$(SPR_TOP)/final/bpd_cluster_spares.png

spares-layouts: $(SPR_PART)/final/final.gds $(SPR_PART)/views/bpd_partition_ss.lib $(SPR_PART)/final/bpd_partition.png \
	$(SPR_TOP)/final/final.gds

# Own checks on the spared netlists and layouts: the same scripts as the
# earlier releases', on release 1.3's partition and top
SPR_PART_FINAL_STAGES ?= $(SPR_PART)/final/final.gds
SPR_TOP_FINAL_STAGES ?= $(SPR_PART)/final/final.gds $(SPR_PART)/views/bpd_partition_ss.lib $(SPR_TOP)/final/final.gds
SPR_GATE := GATE_PART_NETLIST=$(SPR_PART)/final/bpd_partition.v GATE_PART_CHAINS=$(SPR_PART)/final/scan_chains.txt \
	GATE_TOP_NETLIST=$(SPR_TOP)/final/bpd_cluster.v GATESIM=$(SPR)/gatesim
SPR_OWN_CHECKS := spares-gatesim spares-flat-timing spares-layout-targets spares-grid-vias \
	spares-power-ratio-bpd_partition spares-power-ratio-bpd_cluster spares-ir-sum spares-equiv
.PHONY: $(SPR_OWN_CHECKS) spares-layout-targets-bpd_partition spares-layout-targets-bpd_cluster

spares-gatesim: $(SPR_TOP_FINAL_STAGES)
	$(MAKE) --no-print-directory gatesim PART_FINAL_STAGES= TOP_FINAL_STAGES= $(SPR_GATE)

spares-flat-timing: $(SPR_TOP_FINAL_STAGES)
	$(MAKE) --no-print-directory flat-timing FLAT_STAGES= FLAT_OUT=$(SPR)/flat_timing \
	  FLAT_TOP_NETLIST=$(SPR_TOP)/final/bpd_cluster.v FLAT_TOP_SPEF=$(SPR_TOP)/final/bpd_cluster.spef \
	  FLAT_PART_NETLIST=$(SPR_PART)/views/bpd_partition.v FLAT_PART_SPEF=$(SPR_PART)/views/bpd_partition.spef

# Layout targets, the spares' count, mix and spread among them
spares-layout-targets: spares-layout-targets-bpd_partition spares-layout-targets-bpd_cluster

spares-layout-targets-bpd_partition: $(SPR_PART_FINAL_STAGES)
	@mkdir -p $(SPR_PART)/targets; status=0; \
	for run in $(PART)/floorplan/bpd_partition.odb:SS:utilization $(SPR_PART)/final/bpd_partition.odb:SS:slvt+clocks+spares \
	    $(SPR_PART)/final/bpd_partition.odb:FF:clocks; do \
	  database=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; sections=$$(echo $${rest#*:} | tr + ' '); \
	  log=$(SPR_PART)/targets/targets_$$(basename $$(dirname $$database))_$$corner.log; \
	  TARGETS_LEVEL=bpd_partition TARGETS_DB=$$database TARGETS_LEFS= TARGETS_VIEWS=$(SPR_PART)/views \
	  TARGETS_CORNER=$$corner TARGETS_SECTIONS="$$sections" TARGETS_SPARE_GROUPS=$(SPARE_PART_GROUPS) \
	  $(call check_run,scripts/layout_targets.tcl,$$log) || status=1; \
	  grep -h '^target' $$log; \
	done; \
	exit $$status

spares-layout-targets-bpd_cluster: $(SPR_TOP_FINAL_STAGES)
	@mkdir -p $(SPR_TOP)/targets; status=0; \
	for run in $(SPR_TOP)/final/bpd_cluster.odb:SS:channels+slvt+clocks+spares $(SPR_TOP)/final/bpd_cluster.odb:FF:clocks; do \
	  database=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; sections=$$(echo $${rest#*:} | tr + ' '); \
	  log=$(SPR_TOP)/targets/targets_$$(basename $$(dirname $$database))_$$corner.log; \
	  TARGETS_LEVEL=bpd_cluster TARGETS_DB=$$database TARGETS_LEFS=$(SPR_PART)/views/bpd_partition.lef \
	  TARGETS_VIEWS=$(SPR_PART)/views TARGETS_CORNER=$$corner TARGETS_SECTIONS="$$sections" \
	  TARGETS_SPARE_GROUPS=$(SPARE_TOP_GROUPS) \
	  $(call check_run,scripts/layout_targets.tcl,$$log) || status=1; \
	  grep -h '^target' $$log; \
	done; \
	exit $$status

spares-grid-vias: $(SPR_TOP_FINAL_STAGES)
	$(MAKE) --no-print-directory grid-vias GRID_DEF=$(SPR_TOP)/final/final.def GRID_LEF=$(SPR_PART)/views/bpd_partition.lef

spares-power-ratio-bpd_partition: $(SPR_PART_FINAL_STAGES)
	POWER_SIM="$(POWER_SIM)" POWER_LAYOUT="$(POWER_LAYOUT)" \
	$(PYTHON) scripts/power_ratio.py bpd_partition --layout $(SPR_PART)/final --out $(SPR)/power \
	  --threads $(POWER_THREADS) $(POWER_OPTIONS)

spares-power-ratio-bpd_cluster: $(SPR_TOP_FINAL_STAGES)
	POWER_SIM="$(POWER_SIM)" POWER_LAYOUT="$(POWER_LAYOUT)" \
	$(PYTHON) scripts/power_ratio.py bpd_cluster --layout $(SPR_TOP)/final --partition-layout $(SPR_PART)/final \
	  --partition-views $(SPR_PART)/views --out $(SPR)/power --threads $(POWER_THREADS) $(POWER_OPTIONS)

# The summed drop, from the two sign-off reports of release 1.3, kept for a
# later run
SPR_IR_REPORTS ?= build/signoff

spares-ir-sum:
	$(PYTHON) scripts/ir_sum.py --partition $(SPR_IR_REPORTS)/bpd_partition_spares/report.json \
	  --cluster $(SPR_IR_REPORTS)/bpd_cluster_spares/report.json
ifneq ($(SPR_IR_REPORTS),$(SPR)/ir_sum)
	for level in $(SPR_LEVELS); do \
	  mkdir -p $(SPR)/ir_sum/$$level/ir && cp $(SPR_IR_REPORTS)/$$level/report.json $(SPR)/ir_sum/$$level/ && \
	  cp $(SPR_IR_REPORTS)/$$level/ir/*.log $(SPR)/ir_sum/$$level/ir/ || exit 1; \
	done
endif

# Equivalence of the spared partition's final netlist with release 1.2's
# patched RTL
spares-equiv: $(SPR_PART)/final/final.gds $(ECO_SRC)/stamp
	$(call equiv_run,bpd_partition,designs/bpd_partition_eco.json,$(ECO_RTL),$(SPR_PART)/final/bpd_partition.v,$(ECO_PART)/synth/hints,$(SPR_PART)/equiv,scan_out,scan_en=0)

# The spared partition's full-load power, for the cluster's configuration
.PHONY: spares-power-config
spares-power-config:
	$(PYTHON) scripts/partition_power.py build/signoff/bpd_partition_spares/report.json signoff/bpd_cluster_spares.power.toml
