# Release 1.2: the UNSOLVED counter as an ECO on release 1.1's layout

ECO := $(BUILD)/eco
ECO_PATCH := eco/unsolved.patch
ECO_SRC := $(ECO)/src
ECO_PART := $(ECO)/bpd_partition
ECO_TOP := $(ECO)/bpd_cluster
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_LEVELS := bpd_partition_eco bpd_cluster_eco

# Registers whose logic the patch changes, and the old register whose clock,
# scan enable and chain place each new one takes
ECO_REGISTERS := u_regs.unsolved* u_regs.resp_rdata*
ECO_SIBLINGS := u_regs.unsolved*=u_regs.windows*
ECO_SCAN_TWINS := DFFHQNx1_ASAP7_75t_R=SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R=SDFHx2_ASAP7_75t_R \
	DFFHQNx3_ASAP7_75t_R=SDFHx3_ASAP7_75t_R
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
ECO_LEFS := $(foreach flavour,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(KIT_LEF_DIR)/fakeregfile_128x64.lef $(KIT_LEF_DIR)/fakeram7_256x32.lef

.PHONY: eco-src eco-synth eco-partition eco-views eco-cluster eco-layouts
.PHONY: $(addprefix function-,$(ECO_LEVELS)) equiv-eco

# Sources of release 1.2: release 1.1's RTL and benches with the patch applied
$(ECO_SRC)/stamp: $(call stale,$(ECO)/stamps/src,$(RTL) $(wildcard tb/*.sv tb/*.svh tb/*/*.v tb/*/*.sv) $(ECO_PATCH))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@
	$(call record,$(ECO)/stamps/src,$(RTL) $(wildcard tb/*.sv tb/*.svh tb/*/*.v tb/*/*.sv) $(ECO_PATCH))

eco-src: $(ECO_SRC)/stamp

# Synthesis of the patched RTL, as release 1.1's partition
ECO_SYNTH_INPUTS := $(ECO_RTL) $(filter-out $(RTL),$(PART_SYNTH_INPUTS))

$(ECO_PART)/synth/synth.v: $(ECO_SRC)/stamp $(call stale,$(ECO_PART)/stamps/synth,$(ECO_SYNTH_INPUTS))
	$(call synth_run,bpd_partition,$(abspath $(ECO_RTL)),$(CURDIR)/constraints/bpd_partition/func.sdc,$(CURDIR)/$(ECO_PART)/synth,2000,1)
	$(call record,$(ECO_PART)/stamps/synth,$(ECO_SYNTH_INPUTS))

eco-synth: $(ECO_PART)/synth/synth.v

# Patch list: the changed registers' cones, copied from the new netlist
$(ECO_PART)/patch/edits.tcl: $(ECO_PART)/synth/synth.v $(PART)/final/final.gds scripts/eco_cones.py
	mkdir -p $(ECO_PART)/patch
	$(PYTHON) scripts/eco_cones.py --new $(ECO_PART)/synth/synth.v --old $(PART)/final/bpd_partition.v \
	  --lefs $(ECO_LEFS) --registers $(ECO_REGISTERS) --sibling $(ECO_SIBLINGS) --scan-twins $(ECO_SCAN_TWINS) \
	  --chains $(PART)/place/scan_chains.txt --tcl $@.tmp --chains-out $(ECO_PART)/patch/scan_chains.txt \
	  --frozen-out signoff/bpd_partition_eco.frozen.toml --frozen-start $(PART)/final/final.def \
	  > $(ECO_PART)/patch/patch.log 2>&1 || { cat $(ECO_PART)/patch/patch.log; exit 1; }
	cat $(ECO_PART)/patch/patch.log
	mv $@.tmp $@

# The patch on release 1.1's final partition, a repair round on extracted
# wires, then fill and GDS
ECO_PART_INPUTS := $(PART_LATE_INPUTS) flow/bpd_partition/eco.tcl
ECO_REPAIR_INPUTS := $(PART_LATE_INPUTS) flow/bpd_partition/eco_repair.tcl
ECO_FINAL_INPUTS := $(PART_LATE_INPUTS) flow/bpd_partition/eco_final.tcl flow/common/stream.py

$(ECO_PART)/eco/bpd_partition.odb: $(ECO_PART)/patch/edits.tcl $(PART)/final/final.gds \
		$(call stale,$(ECO_PART)/stamps/eco,$(ECO_PART_INPUTS) $(ECO_PART)/patch/edits.tcl)
	mkdir -p $(ECO_PART)/eco
	ECO_START_DB=$(CURDIR)/$(PART)/final/bpd_partition.odb ECO_EDITS=$(CURDIR)/$(ECO_PART)/patch/edits.tcl \
	ECO_CHAINS=$(CURDIR)/$(ECO_PART)/patch/scan_chains.txt \
	  $(call pnr_run,eco/bpd_partition,flow/bpd_partition/eco.tcl,$(ECO_PART)/eco/eco.log)
	$(call record,$(ECO_PART)/stamps/eco,$(ECO_PART_INPUTS) $(ECO_PART)/patch/edits.tcl)

$(ECO_PART)/eco2/bpd_partition.odb: $(ECO_PART)/eco/bpd_partition.odb $(call stale,$(ECO_PART)/stamps/eco2,$(ECO_REPAIR_INPUTS))
	mkdir -p $(ECO_PART)/eco2
	ECO_FROM=eco ECO_TO=eco2 $(call pnr_run,eco/bpd_partition,flow/bpd_partition/eco_repair.tcl,$(ECO_PART)/eco2/eco.log)
	$(call record,$(ECO_PART)/stamps/eco2,$(ECO_REPAIR_INPUTS))

$(ECO_PART)/final/final.gds: $(ECO_PART)/eco2/bpd_partition.odb $(call stale,$(ECO_PART)/stamps/final,$(ECO_FINAL_INPUTS))
	mkdir -p $(ECO_PART)/final
	$(call pnr_run,eco/bpd_partition,flow/bpd_partition/eco_final.tcl,$(ECO_PART)/final/final.log)
	$(call record,$(ECO_PART)/stamps/final,$(ECO_FINAL_INPUTS))

$(ECO_PART)/views/bpd_partition_ss.lib: $(ECO_PART)/final/final.gds $(call stale,$(ECO_PART)/stamps/views,$(PART_VIEWS_INPUTS))
	mkdir -p $(ECO_PART)/views
	for corner in FF TT SS; do \
	  VIEW_CORNER=$$corner $(call pnr_run,eco/bpd_partition,flow/bpd_partition/views.tcl,$(ECO_PART)/views/views_$$corner.log) || exit 1; \
	done
	$(call record,$(ECO_PART)/stamps/views,$(PART_VIEWS_INPUTS))

$(ECO_PART)/final/bpd_partition.png: $(ECO_PART)/final/final.gds $(call stale,$(ECO_PART)/stamps/final_picture,flow/common/picture.tcl)
	FLOW_ROOT=$(CURDIR) PICTURE_DEF=$(ECO_PART)/final/final.def PICTURE_LEFS= PICTURE_PNG=$@ \
	PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen $(OPEN_TOOL) -exit flow/common/picture.tcl > $@.log 2>&1
	$(call record,$(ECO_PART)/stamps/final_picture,flow/common/picture.tcl)

# Picture of the ECO's new cells alone, in place among the macros
$(ECO_PART)/final/bpd_partition_eco_cells.png: $(ECO_PART)/final/final.gds scripts/eco_picture_def.py flow/common/picture.tcl
	$(PYTHON) scripts/eco_picture_def.py --def $(ECO_PART)/final/final.def --cells $(ECO_PART)/eco2/new_cells.txt \
	  --out $(ECO_PART)/final/eco_cells.def
	FLOW_ROOT=$(CURDIR) PICTURE_DEF=$(ECO_PART)/final/eco_cells.def PICTURE_LEFS= PICTURE_PNG=$@ \
	PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen $(OPEN_TOOL) -exit flow/common/picture.tcl > $@.log 2>&1

eco-partition: $(ECO_PART)/final/final.gds
eco-views: $(ECO_PART)/views/bpd_partition_ss.lib

# The cluster keeps release 1.1's layout: its GDS is streamed again with the
# ECO'd partition's, and its timing is read with the new views
ECO_TOP_INPUTS := $(FLOW_COMMON) $(TOP_SDC) flow/bpd_cluster/setup.tcl flow/bpd_cluster/corners.tcl \
	flow/bpd_cluster/eco_final.tcl flow/common/stream.py

$(ECO_TOP)/final/final.gds: $(TOP)/final/final.gds $(ECO_PART)/views/bpd_partition_ss.lib \
		$(call stale,$(ECO_TOP)/stamps/final,$(ECO_TOP_INPUTS) $(ECO_PART)/views/bpd_partition_ss.lib)
	mkdir -p $(ECO_TOP)/final
	ECO_START_DB=$(CURDIR)/$(TOP)/final/bpd_cluster.odb PARTITION_TIMING_VIEWS=$(abspath $(ECO_PART)/views) \
	  $(call pnr_run,eco/bpd_cluster,flow/bpd_cluster/eco_final.tcl,$(ECO_TOP)/final/final.log)
	$(call record,$(ECO_TOP)/stamps/final,$(ECO_TOP_INPUTS) $(ECO_PART)/views/bpd_partition_ss.lib)

eco-cluster: $(ECO_TOP)/final/final.gds

# Hand-off views of the ECO'd partition and of the cluster around it
ECO_TOP_VIEWS_INPUTS := $(ECO_TOP_INPUTS) $(ECO_PART)/views/bpd_partition_tt.lib flow/bpd_cluster/views.tcl

$(ECO_TOP)/views/bpd_cluster_ss.lib: $(ECO_TOP)/final/final.gds $(call stale,$(ECO_TOP)/stamps/views,$(ECO_TOP_VIEWS_INPUTS))
	mkdir -p $(ECO_TOP)/views
	for corner in FF TT SS; do \
	  VIEW_CORNER=$$corner PARTITION_TIMING_VIEWS=$(abspath $(ECO_PART)/views) \
	  $(let THREADS,$(VIEWS_THREADS),$(call pnr_run,eco/bpd_cluster,flow/bpd_cluster/views.tcl,$(ECO_TOP)/views/views_$$corner.log)) \
	  || exit 1; \
	  grep -h '^views: ' $(ECO_TOP)/views/views_$$corner.log || true; \
	done
	$(call record,$(ECO_TOP)/stamps/views,$(ECO_TOP_VIEWS_INPUTS))

.PHONY: views-eco views-check-eco
views-eco: $(ECO_PART)/views/bpd_partition_ss.lib $(ECO_TOP)/views/bpd_cluster_ss.lib

views-check-eco: views-eco
	$(MAKE) --no-print-directory views-check VIEWS_CHECK_STAGES= VIEWS_PART_DIR=$(ECO_PART)/views \
	  VIEWS_TOP_DIR=$(ECO_TOP)/views VIEWS_CHECK_OUT=$(ECO)/views_check
eco-layouts: $(ECO_PART)/final/final.gds $(ECO_PART)/views/bpd_partition_ss.lib $(ECO_PART)/final/bpd_partition.png \
	$(ECO_TOP)/final/final.gds

# Function checks of the ECO's configurations, as CI runs them
$(addprefix function-,$(ECO_LEVELS)): function-%: $(ECO_SRC)/stamp
	$(SIGNOFF) run signoff/$*.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/$*.function

# The partition properties behind the cluster's surviving mutants, on the
# patched RTL
.PHONY: mutant-proofs-eco
mutant-proofs-eco: $(ECO_SRC)/stamp
	$(PYTHON) scripts/mutant_proofs.py --design-suffix _eco --sources $(ECO_SRC) --out $(ECO)/mutant_proofs \
	  --jobs $(MUTANT_PROOF_JOBS)

# The long ROUNDS bench on the patched RTL and on its counter mutant
.PHONY: rounds-bench-eco
rounds-bench-eco: $(ECO_SRC)/stamp
	BENCH_SIM="$(BENCH_SIM)" $(PYTHON) scripts/rounds_bench.py --design bpd_cluster_eco --sources $(ECO_SRC) \
	  --out $(ECO)/rounds_bench

# Equivalence of the ECO'd partition, chains stitched, with the patched RTL
equiv-eco: $(ECO_PART)/final/final.gds
	$(call equiv_run,bpd_partition,designs/bpd_partition_eco.json,$(ECO_RTL),$(ECO_PART)/final/bpd_partition.v,$(ECO_PART)/synth/hints,$(ECO_PART)/equiv,scan_out,scan_en=0)

# Own checks on the ECO'd netlists: the same scripts as release 1.1's, on the
# ECO'd partition and on release 1.1's top around it
ECO_PART_FINAL_STAGES ?= $(ECO_PART)/final/final.gds
ECO_TOP_FINAL_STAGES ?= $(ECO_PART)/final/final.gds $(ECO_PART)/views/bpd_partition_ss.lib $(ECO_TOP)/final/final.gds
ECO_GATE := GATE_PART_NETLIST=$(ECO_PART)/final/bpd_partition.v GATE_PART_CHAINS=$(ECO_PART)/final/scan_chains.txt \
	GATESIM=$(ECO)/gatesim
ECO_OWN_CHECKS := eco-gatesim eco-flat-timing eco-layout-targets eco-grid-vias eco-power-ratio-bpd_partition \
	eco-power-ratio-bpd_cluster eco-ir-sum eco-equiv eco-cluster-layout
.PHONY: $(ECO_OWN_CHECKS)

eco-gatesim: $(ECO_TOP_FINAL_STAGES)
	$(MAKE) --no-print-directory gatesim PART_FINAL_STAGES= TOP_FINAL_STAGES= $(ECO_GATE)

eco-flat-timing: $(ECO_TOP_FINAL_STAGES)
	$(MAKE) --no-print-directory flat-timing FLAT_STAGES= FLAT_OUT=$(ECO)/flat_timing \
	  FLAT_PART_NETLIST=$(ECO_PART)/views/bpd_partition.v FLAT_PART_SPEF=$(ECO_PART)/views/bpd_partition.spef

eco-layout-targets: $(ECO_TOP_FINAL_STAGES)
	@mkdir -p $(ECO_PART)/targets; status=0; \
	for run in $(PART)/floorplan/bpd_partition.odb:SS:utilization $(ECO_PART)/final/bpd_partition.odb:SS:slvt+clocks \
	    $(ECO_PART)/final/bpd_partition.odb:FF:clocks; do \
	  database=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; sections=$$(echo $${rest#*:} | tr + ' '); \
	  log=$(ECO_PART)/targets/targets_$$(basename $$(dirname $$database))_$$corner.log; \
	  TARGETS_LEVEL=bpd_partition TARGETS_DB=$$database TARGETS_LEFS= TARGETS_VIEWS=$(ECO_PART)/views \
	  TARGETS_CORNER=$$corner TARGETS_SECTIONS="$$sections" \
	  $(call check_run,scripts/layout_targets.tcl,$$log) || status=1; \
	  grep -h '^target' $$log; \
	done; \
	$(MAKE) --no-print-directory layout-targets-bpd_cluster TOP_FINAL_STAGES= TOP_TIMING_VIEWS=$(ECO_PART)/views || status=1; \
	exit $$status

# The top's own layout, which the ECO leaves as release 1.1's: its DEF must
# equal release 1.1's byte for byte
eco-cluster-layout: $(ECO_TOP_FINAL_STAGES)
	@if cmp -s $(TOP)/final/final.def $(ECO_TOP)/final/final.def; then \
	  echo "cluster layout: PASS, $(ECO_TOP)/final/final.def equals release 1.1's $(TOP)/final/final.def"; \
	else \
	  echo "cluster layout: FAIL, $(ECO_TOP)/final/final.def differs from release 1.1's $(TOP)/final/final.def"; \
	  cmp $(TOP)/final/final.def $(ECO_TOP)/final/final.def 2>&1 | head -n 1; exit 1; \
	fi

eco-grid-vias: $(ECO_TOP_FINAL_STAGES)
	$(MAKE) --no-print-directory grid-vias GRID_LEF=$(ECO_PART)/views/bpd_partition.lef

eco-power-ratio-bpd_partition: $(ECO_PART_FINAL_STAGES)
	POWER_SIM="$(POWER_SIM)" POWER_LAYOUT="$(POWER_LAYOUT)" \
	$(PYTHON) scripts/power_ratio.py bpd_partition --layout $(ECO_PART)/final --out $(ECO)/power \
	  --threads $(POWER_THREADS) $(POWER_OPTIONS)

eco-power-ratio-bpd_cluster: $(ECO_TOP_FINAL_STAGES)
	POWER_SIM="$(POWER_SIM)" POWER_LAYOUT="$(POWER_LAYOUT)" \
	$(PYTHON) scripts/power_ratio.py bpd_cluster --partition-layout $(ECO_PART)/final \
	  --partition-views $(ECO_PART)/views --out $(ECO)/power --threads $(POWER_THREADS) $(POWER_OPTIONS)

# The summed drop, from the two ECO sign-off reports, kept for a later run
ECO_IR_REPORTS ?= build/signoff

eco-ir-sum:
	$(PYTHON) scripts/ir_sum.py --partition $(ECO_IR_REPORTS)/bpd_partition_eco/report.json \
	  --cluster $(ECO_IR_REPORTS)/bpd_cluster_eco/report.json
ifneq ($(ECO_IR_REPORTS),$(ECO)/ir_sum)
	for level in $(ECO_LEVELS); do \
	  mkdir -p $(ECO)/ir_sum/$$level/ir && cp $(ECO_IR_REPORTS)/$$level/report.json $(ECO)/ir_sum/$$level/ && \
	  cp $(ECO_IR_REPORTS)/$$level/ir/*.log $(ECO)/ir_sum/$$level/ir/ || exit 1; \
	done
endif

eco-equiv: equiv-eco

# The ECO'd partition's full-load power, for the cluster's configuration
.PHONY: eco-power-config
eco-power-config:
	$(PYTHON) scripts/partition_power.py build/signoff/bpd_partition_eco/report.json signoff/bpd_cluster_eco.power.toml
