# Tool commands of the flow

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SYNTH_EFFORT ?= high

# Synthesis: $(call synth_run,top,files,sdc,out,smallest kept module,optimise across (0/1),blackboxes,their libs,their lefs)
synth_run = mkdir -p $4 && FLOW_ROOT=$(CURDIR) SYNTH_TOP=$1 SYNTH_FILES="$2" SYNTH_SDC=$3 SYNTH_OUT=$4 \
	SYNTH_KEEP_SIZE=$5 SYNTH_ACROSS=$6 SYNTH_BLACKBOXES="$7" SYNTH_EXTRA_LIBS="$8" SYNTH_EXTRA_LEFS="$9" \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_TOOL) tools/synth.tcl > $4/synth.log 2>&1

# Layout: $(call pnr_run,block,script,log)
pnr_run = FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(CURDIR)/build/$1 \
	$(PNR_TOOL) -threads $(THREADS) -no_splash -exit $2 > $3 2>&1

# Power ratios: the gate simulation for the activity, Verilator's command
# line, and the power sessions on a layout, OpenROAD's
POWER_SIM ?= poppy verilate
POWER_LAYOUT ?= $(PNR_TOOL) -no_splash -exit

# Long benches outside sign-off, Verilator's command line
BENCH_SIM ?= poppy verilate

# Timing and layout checks: $(call check_run,script,log)
# The layout tool times both levels flat in about 30 s a session and reads
# its own databases, so it runs both check scripts.
CHECK_THREADS ?= 4
check_run = FLOW_ROOT=$(CURDIR) $(PNR_TOOL) -threads $(CHECK_THREADS) -no_splash -exit $1 > $2 2>&1

# Equivalence with the RTL: $(call equiv_run,top,design description,rtl files,netlist,synthesis hints,out,
# outputs that only the layout drives,inputs held as name=value)
EQUIV_BUDGET_S ?= 900
equiv_run = FLOW_ROOT=$(CURDIR) EQUIV_TOP=$1 EQUIV_DESIGN=$(abspath $2) EQUIV_RTL="$(abspath $3)" \
	EQUIV_NETLIST=$(abspath $4) EQUIV_HINTS=$(abspath $5) EQUIV_OUT=$6 EQUIV_REMOVED="$7" EQUIV_CONSTANTS="$8" \
	EQUIV_THREADS=$(THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) bash tools/equiv.sh

# Gate simulation, four states and zero delay. The runner names the top and
# an argument file in SIM_TOP and SIM_FILES: $(sim_run) COMMAND
SIM_TOOL ?= poppy
SIM_THREADS ?= 2
sim_run = SIM_COMMAND='$(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --top "$$SIM_TOP" -f "$$SIM_FILES"'

# Settings that a stage's content stamp must cover
TOOL_SETTINGS = $(SYNTH_TOOL) $(PNR_TOOL) $(SYNTH_EFFORT)

# Tools that CI needs on the machine
REQUIRED_TOOLS := $(SYNTH_TOOL) $(PNR_TOOL) poppy eqcheck openroad verilator

.PHONY: tools-check
tools-check:
	@for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "found $$tool"; \
	done
