# Foamflower-BPD build

PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8
SIGNOFF_CORES ?= 3

LEVELS := bpd_partition bpd_cluster

# Sign-off function checks that CI runs on the sources of each level;
# coverage joined them at RTL freeze
CI_FUNCTION_CHECKS = lock,design,bench,mutants,coverage

.PHONY: all model cases cases-check bench function early ci signoff clean
.PHONY: $(foreach level,$(LEVELS),function-$(level) early-$(level)) equiv-bpd_partition

all: place

# Run the reference model's self-tests and the schedule check
model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/schedule.py

# Regenerate the bench cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Check that the committed cases equal a fresh generation
cases-check:
	rm -rf build/cases-check
	$(PYTHON) model/gen_cases.py --out build/cases-check
	diff -r tests/cases build/cases-check

# Run the sign-off function checks that need only the sources
bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

include flow.mk
include views.mk
include eco.mk
include spares.mk
include metal.mk
include ports.mk

# Function checks of one level, as CI runs them
function: $(foreach level,$(LEVELS),function-$(level))

$(foreach level,$(LEVELS),function-$(level)): function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/$*.function

# Constraints and taps of the placed levels, before routing
early: $(foreach level,$(LEVELS),early-$(level))

early-bpd_partition: $(PART)/place/bpd_partition.odb
	$(SIGNOFF) run signoff/bpd_partition.toml --early $(PART)/place/bpd_partition.def -j $(SIGNOFF_CORES)

early-bpd_cluster: $(TOP)/place/bpd_cluster.odb
	$(SIGNOFF) run signoff/bpd_cluster.toml --early $(TOP)/place/bpd_cluster.def -j $(SIGNOFF_CORES) \
	  -D partition_views=$(PART)/abstract

# Equivalence of the placed partition, chains stitched, with its RTL
# Scan shift is held off, and the scan outputs, which the RTL ties to 0, are
# left out of both sides.
PART_NETLIST := $(PART)/place/bpd_partition.v
PART_HINTS := $(PART)/synth/hints

equiv-bpd_partition: $(PART)/place/bpd_partition.odb
	$(call equiv_run,bpd_partition,designs/bpd_partition.json,$(RTL),$(PART_NETLIST),$(PART_HINTS),$(PART)/equiv,scan_out,scan_en=0)

# Own checks of the final netlists
# A random pattern shifted through every chain, and the shortest reset from
# an all-unknown state with no unknown control output after it
GATESIM := $(BUILD)/gatesim
GATE_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_PART_NETLIST ?= $(PART)/final/bpd_partition.v
GATE_TOP_NETLIST ?= $(TOP)/final/bpd_cluster.v
GATE_PART_CHAINS ?= $(PART)/place/scan_chains.txt
GATE_TOP_CHAINS ?= $(TOP)/place/scan_chains.txt

.PHONY: gatesim scan-shift-bpd_partition scan-shift-bpd_cluster reset-x-bpd_partition reset-x-bpd_cluster
gatesim: scan-shift-bpd_partition scan-shift-bpd_cluster reset-x-bpd_partition reset-x-bpd_cluster

scan-shift-bpd_partition: $(PART_FINAL_STAGES)
	$(sim_run) $(PYTHON) scripts/scan_shift.py --level bpd_partition --netlist $(GATE_PART_NETLIST) \
	  --chain-file $(GATE_PART_CHAINS) --kit-models $(GATE_KIT_MODELS) --work $(GATESIM)/scan-bpd_partition

scan-shift-bpd_cluster: $(TOP_FINAL_STAGES)
	$(sim_run) $(PYTHON) scripts/scan_shift.py --level bpd_cluster --netlist $(GATE_TOP_NETLIST) \
	  --partition-netlist $(GATE_PART_NETLIST) --chain-file $(GATE_TOP_CHAINS) \
	  --kit-models $(GATE_KIT_MODELS) --work $(GATESIM)/scan-bpd_cluster

reset-x-bpd_partition: $(PART_FINAL_STAGES)
	$(sim_run) $(PYTHON) scripts/reset_x.py --level bpd_partition --netlist $(GATE_PART_NETLIST) --register-read \
	  --kit-models $(GATE_KIT_MODELS) --work $(GATESIM)/reset-bpd_partition

reset-x-bpd_cluster: $(TOP_FINAL_STAGES)
	$(sim_run) $(PYTHON) scripts/reset_x.py --level bpd_cluster --netlist $(GATE_TOP_NETLIST) \
	  --partition-netlist $(GATE_PART_NETLIST) --kit-models $(GATE_KIT_MODELS) --work $(GATESIM)/reset-bpd_cluster

# Idle and typical standard-cell power against full load, on the final
# layouts, and the static drop of both levels at 1.25 times full load
POWER_THREADS ?= 4
POWER_OPTIONS ?=
.PHONY: power-ratio-bpd_partition power-ratio-bpd_cluster ir-sum

power-ratio-bpd_partition: $(PART_FINAL_STAGES)
power-ratio-bpd_cluster: $(TOP_FINAL_STAGES)
power-ratio-bpd_partition power-ratio-bpd_cluster: power-ratio-%:
	POWER_SIM="$(POWER_SIM)" POWER_LAYOUT="$(POWER_LAYOUT)" \
	$(PYTHON) scripts/power_ratio.py $* --threads $(POWER_THREADS) $(POWER_OPTIONS)

# Every sign-off run empties its own folder first, so a pass keeps copies of
# both levels' reports and drop logs for a later run that needs them both
IR_REPORTS ?= build/signoff
IR_KEPT := $(BUILD)/ir_sum

ir-sum:
	$(PYTHON) scripts/ir_sum.py --partition $(IR_REPORTS)/bpd_partition/report.json \
	  --cluster $(IR_REPORTS)/bpd_cluster/report.json
ifneq ($(IR_REPORTS),$(IR_KEPT))
	for level in $(LEVELS); do \
	  mkdir -p $(IR_KEPT)/$$level/ir && cp $(IR_REPORTS)/$$level/report.json $(IR_KEPT)/$$level/ && \
	  cp $(IR_REPORTS)/$$level/ir/*.log $(IR_KEPT)/$$level/ir/ || exit 1; \
	done
endif

# Top grid vias at every crossing of an M7 strap with a partition's M6 supply
# strap, which the partition's split supply pins in the drop analysis assume
GRID_DEF ?= $(TOP)/final/final.def
GRID_LEF ?= $(PART)/views/bpd_partition.lef

.PHONY: grid-vias
grid-vias:
	$(PYTHON) scripts/grid_vias.py --def $(GRID_DEF) --lef $(GRID_LEF)

# Survivors of the cluster's mutant draw that no sign-off bench run reaches:
# the long bench of the ROUNDS counter, on the RTL and on the mutant, and the
# partition properties under which the other two change no output
MUTANT_PROOF_JOBS ?= 4
.PHONY: rounds-bench mutant-proofs

rounds-bench:
	BENCH_SIM="$(BENCH_SIM)" $(PYTHON) scripts/rounds_bench.py --out $(BUILD)/rounds_bench

mutant-proofs:
	$(PYTHON) scripts/mutant_proofs.py --out $(BUILD)/mutant_proofs --jobs $(MUTANT_PROOF_JOBS)

# Whole sign-off
# Rebuilds both levels to GDS with their views and pictures, release 1.2's
# ECO on them, release 1.3's spares on that and release 1.4's new run of the
# cluster round release 1.3's partition, runs the sign-off command on
# each configuration and then the own checks of every release. It fails
# unless every configuration gives SIGNOFF PASS and every own check passes;
# an open item counts as a miss. Steps overlap where their inputs allow: the
# cluster's flow starts from the placed partition's abstract, and the
# releases' sign-off runs go side by side, each cluster after its own
# partition, whose power it takes. SIGNOFF_PARALLEL runs share the machine at
# SIGNOFF_JOBS cores each. RELEASE_1_1=0 leaves release 1.1's configurations
# and own checks out. Each step keeps its log and result in
# build/signoff_steps.
SIGNOFF_JOBS ?= 5
SIGNOFF_PARALLEL ?= 3
SIGNOFF_FLAGS ?=
RELEASE_1_1 ?= 1
SIGNOFF_STEPS_DIR := build/signoff_steps
OWN_CHECKS := gatesim flat-timing layout-targets grid-vias power-ratio-bpd_partition power-ratio-bpd_cluster ir-sum
ALL_SIGNOFF_CONFIGS := $(LEVELS) $(ECO_LEVELS) $(SPR_LEVELS) $(PRT_LEVELS)
SIGNOFF_CONFIGS := $(if $(filter 1,$(RELEASE_1_1)),$(LEVELS)) $(ECO_LEVELS) $(SPR_LEVELS) $(PRT_LEVELS)
SIGNOFF_STEPS := $(foreach config,$(filter %partition %partition_eco %partition_spares,$(SIGNOFF_CONFIGS)),signoff-$(config)) \
	$(foreach config,$(filter %cluster %cluster_eco %cluster_spares %cluster_ports,$(SIGNOFF_CONFIGS)),signoff-$(config)) \
	eco-power-config spares-power-config $(if $(filter 1,$(RELEASE_1_1)),$(OWN_CHECKS)) $(ECO_OWN_CHECKS) $(SPR_OWN_CHECKS) \
	$(PRT_OWN_CHECKS)

.PHONY: $(addprefix step-,$(SIGNOFF_STEPS) $(addprefix signoff-,$(ALL_SIGNOFF_CONFIGS))) signoff-layouts

signoff:
	rm -rf $(SIGNOFF_STEPS_DIR)
	mkdir -p $(SIGNOFF_STEPS_DIR)
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) $(addprefix step-,$(SIGNOFF_STEPS)) || true
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  result="not run"; seconds=-; \
	  [ -f $(SIGNOFF_STEPS_DIR)/$$step.result ] && read result seconds < $(SIGNOFF_STEPS_DIR)/$$step.result; \
	  printf "signoff: %-34s %-8s %6s s\n" $$step "$$result" $$seconds; \
	  [ "$$result" = pass ] || failed=$$((failed + 1)); \
	done; \
	grep -h '^SIGNOFF ' $(SIGNOFF_STEPS_DIR)/signoff-*.log | sed 's/^/signoff: /'; \
	[ $(RELEASE_1_1) = 1 ] || echo "signoff: release 1.1's configurations and own checks left out (RELEASE_1_1=0)"; \
	[ $$failed -eq 0 ] && echo "signoff: every configuration passes and every own check passes" || \
	  { echo "signoff: $$failed steps failed"; exit 1; }

# Layouts and pictures that the steps read
signoff-layouts-bpd_partition: final-bpd_partition views-bpd_partition $(PART)/final/bpd_partition.png
signoff-layouts-bpd_cluster: final-bpd_cluster $(TOP)/final/bpd_cluster.png
signoff-layouts-bpd_partition_eco: eco-partition eco-views $(ECO_PART)/final/bpd_partition.png
signoff-layouts-eco: eco-layouts
signoff-layouts-bpd_partition_spares: spares-partition spares-views $(SPR_PART)/final/bpd_partition.png
signoff-layouts-spares: spares-layouts
signoff-layouts-ports: ports-layouts
.PHONY: signoff-layouts-bpd_partition signoff-layouts-bpd_cluster signoff-layouts-bpd_partition_eco signoff-layouts-eco
.PHONY: signoff-layouts-bpd_partition_spares signoff-layouts-spares signoff-layouts-ports

# Step order
# Each cluster follows its own partition, whose power the ECO's and the
# spares' clusters take from the partition's run.
step-signoff-bpd_partition: signoff-layouts-bpd_partition
step-signoff-bpd_cluster: step-signoff-bpd_partition signoff-layouts-bpd_cluster
$(addprefix step-,$(filter-out ir-sum,$(OWN_CHECKS))): signoff-layouts-bpd_partition signoff-layouts-bpd_cluster
step-ir-sum: step-signoff-bpd_partition step-signoff-bpd_cluster

step-signoff-bpd_partition_eco: signoff-layouts-bpd_partition_eco
step-eco-power-config: step-signoff-bpd_partition_eco
step-signoff-bpd_cluster_eco: step-eco-power-config signoff-layouts-eco
$(addprefix step-,$(filter-out eco-ir-sum,$(ECO_OWN_CHECKS))): signoff-layouts-eco
step-eco-ir-sum: step-signoff-bpd_partition_eco step-signoff-bpd_cluster_eco

step-signoff-bpd_partition_spares: signoff-layouts-bpd_partition_spares
step-spares-power-config: step-signoff-bpd_partition_spares
step-signoff-bpd_cluster_spares: step-spares-power-config signoff-layouts-spares
$(addprefix step-,$(filter-out spares-ir-sum,$(SPR_OWN_CHECKS))): signoff-layouts-spares
step-spares-ir-sum: step-signoff-bpd_partition_spares step-signoff-bpd_cluster_spares

step-signoff-bpd_cluster_ports: step-spares-power-config signoff-layouts-ports
$(addprefix step-,$(filter-out ports-ir-sum,$(PRT_OWN_CHECKS))): signoff-layouts-ports
step-ports-ir-sum: step-signoff-bpd_partition_spares step-signoff-bpd_cluster_ports

# A level's sign-off passes only with the verdict SIGNOFF PASS
$(addprefix step-signoff-,$(ALL_SIGNOFF_CONFIGS)): step-signoff-%:
	@start=$$(date +%s); echo "signoff: $* started"; \
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_STEPS_DIR)/signoff-$*.log 2>&1; \
	if grep -q '^SIGNOFF PASS' $(SIGNOFF_STEPS_DIR)/signoff-$*.log; then result=pass; else result=FAIL; fi; \
	seconds=$$(($$(date +%s) - start)); echo "$$result $$seconds" > $(SIGNOFF_STEPS_DIR)/signoff-$*.result; \
	echo "signoff: $* $$result in $$seconds s"; tail -n 3 $(SIGNOFF_STEPS_DIR)/signoff-$*.log | sed 's/^/    /'; \
	[ $$result = pass ]

$(addprefix step-,$(OWN_CHECKS) eco-power-config $(ECO_OWN_CHECKS) spares-power-config $(SPR_OWN_CHECKS) $(PRT_OWN_CHECKS)): step-%:
	@start=$$(date +%s); echo "signoff: own check $* started"; \
	if $(MAKE) --no-print-directory $* > $(SIGNOFF_STEPS_DIR)/$*.log 2>&1; then result=pass; else result=FAIL; fi; \
	seconds=$$(($$(date +%s) - start)); echo "$$result $$seconds" > $(SIGNOFF_STEPS_DIR)/$*.result; \
	echo "signoff: own check $* $$result in $$seconds s"; \
	if [ $$result != pass ]; then tail -n 12 $(SIGNOFF_STEPS_DIR)/$*.log | sed 's/^/    /'; exit 1; fi

# Release
# The sign-off command's release bars on each configuration, after a whole
# sign-off: the planted faults of the own checks reuse the dumps and the kept
# drop reports that it leaves in build/. RELEASE_PARALLEL configurations run
# side by side, each cluster after its own partition.
RELEASE_CONFIGS ?= $(SIGNOFF_CONFIGS)
RELEASE_PARALLEL ?= 2
.PHONY: release $(addprefix release-,$(ALL_SIGNOFF_CONFIGS))
release:
	@mkdir -p $(SIGNOFF_STEPS_DIR)
	@$(MAKE) --no-print-directory -k -j $(RELEASE_PARALLEL) $(addprefix release-,$(RELEASE_CONFIGS)) || true
	@status=0; \
	for level in $(RELEASE_CONFIGS); do \
	  grep -q '^SIGNOFF PASS' $(SIGNOFF_STEPS_DIR)/release-$$level.log || status=1; \
	  echo "release: $$level $$(tail -n 1 $(SIGNOFF_STEPS_DIR)/release-$$level.log)"; \
	done; \
	exit $$status

# A cluster's levels check reads its partition's report, which the
# partition's own release run empties while it runs, so each cluster waits
# for its partition.
$(foreach level,bpd_cluster bpd_cluster_eco bpd_cluster_spares,$(eval release-$(level): | \
	$(filter release-$(subst cluster,partition,$(level)),$(addprefix release-,$(RELEASE_CONFIGS)))))
release-bpd_cluster_ports: | $(filter release-bpd_partition_spares,$(addprefix release-,$(RELEASE_CONFIGS)))

$(addprefix release-,$(ALL_SIGNOFF_CONFIGS)): release-%:
	@start=$$(date +%s); echo "release: $* started"; \
	$(SIGNOFF) run signoff/$*.toml --release -j $(SIGNOFF_JOBS) > $(SIGNOFF_STEPS_DIR)/release-$*.log 2>&1; \
	echo "release: $* ended after $$(($$(date +%s) - start)) s"

# Continuous integration
# Each step runs in a make of its own with its log in build/ci. Steps that
# need no layout run beside the flow; the checks of a placed level wait for
# its placement, and are not run if it failed.
CI_LOGS := build/ci
CI_JOBS ?= 6
CI_STEPS := tools-check model cases-check $(foreach level,$(LEVELS) $(ECO_LEVELS) $(PRT_LEVELS),function-$(level)) \
	place-bpd_partition place-bpd_cluster equiv-bpd_partition early-bpd_partition early-bpd_cluster check-floorplan

ci:
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-,$(CI_STEPS)) || true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  result="not run"; seconds=-; \
	  [ -f $(CI_LOGS)/$$step.result ] && read result seconds < $(CI_LOGS)/$$step.result; \
	  printf "ci: %-24s %-8s %6s s\n" $$step "$$result" $$seconds; \
	  if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-place-bpd_cluster: ci-place-bpd_partition
ci-equiv-bpd_partition ci-early-bpd_partition: ci-place-bpd_partition
ci-early-bpd_cluster ci-check-floorplan: ci-place-bpd_cluster

.PHONY: $(addprefix ci-,$(CI_STEPS))
$(addprefix ci-,$(CI_STEPS)): ci-%:
	@start=$$(date +%s); echo "ci: $* started"; \
	if $(MAKE) --no-print-directory $* > $(CI_LOGS)/$*.log 2>&1; then result=pass; else result=FAIL; fi; \
	seconds=$$(($$(date +%s) - start)); echo "$$result $$seconds" > $(CI_LOGS)/$*.result; \
	echo "ci: $* $$result in $$seconds s"; \
	if [ $$result != pass ]; then tail -n 12 $(CI_LOGS)/$*.log | sed 's/^/    /'; exit 1; fi

clean:
	rm -rf build/*
