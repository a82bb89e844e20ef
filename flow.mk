# Physical flow: synthesis, floorplan and placement of both levels, and the
# partition's clock tree, routing and final views

include tools/tools.mk

BUILD := build
RTL := $(sort $(wildcard rtl/*.v))
FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))
OPEN_TOOL ?= openroad

.PHONY: synth floorplan place abstract pictures final-pictures check-floorplan
.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level))
.PHONY: cts-bpd_partition route-bpd_partition final-bpd_partition views-bpd_partition

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))

# Content stamps
# A stage runs again when the hash of its inputs differs from the one that it
# was last built with, whatever the files' dates say; the checkout is laid
# anew each session. Each stage also follows the output of the stage before.
input_hash = $(firstword $(shell { sha256sum $1 && echo '$(TOOL_SETTINGS) $(THREADS)'; } | sha256sum))
stale = $(if $(filter $(call input_hash,$2),$(file <$1)),,FORCE)
record = mkdir -p $(dir $1) && echo $(call input_hash,$2) > $1

.PHONY: FORCE
FORCE:
.DELETE_ON_ERROR:

# Partition
PART := $(BUILD)/bpd_partition
PART_SDC := $(sort $(wildcard constraints/bpd_partition/*.sdc))
PART_SYNTH_INPUTS := $(RTL) constraints/bpd_partition/func.sdc tools/synth.tcl flow/common/kit.tcl
PART_FLOORPLAN_INPUTS := $(FLOW_COMMON) $(PART_SDC) flow/bpd_partition/setup.tcl \
	flow/bpd_partition/floorplan.tcl flow/bpd_partition/pdn.tcl
PART_PLACE_INPUTS := $(FLOW_COMMON) $(PART_SDC) flow/bpd_partition/setup.tcl flow/bpd_partition/place.tcl
PART_ABSTRACT_INPUTS := $(FLOW_COMMON) $(PART_SDC) flow/bpd_partition/setup.tcl flow/bpd_partition/abstract.tcl

$(PART)/synth/synth.v: $(call stale,$(PART)/stamps/synth,$(PART_SYNTH_INPUTS))
	$(call synth_run,bpd_partition,$(abspath $(RTL)),$(CURDIR)/constraints/bpd_partition/func.sdc,$(CURDIR)/$(PART)/synth,2000,1)
	$(call record,$(PART)/stamps/synth,$(PART_SYNTH_INPUTS))

$(PART)/floorplan/bpd_partition.odb: $(PART)/synth/synth.v $(call stale,$(PART)/stamps/floorplan,$(PART_FLOORPLAN_INPUTS))
	mkdir -p $(PART)/floorplan
	$(call pnr_run,bpd_partition,flow/bpd_partition/floorplan.tcl,$(PART)/floorplan/floorplan.log)
	$(call record,$(PART)/stamps/floorplan,$(PART_FLOORPLAN_INPUTS))

$(PART)/place/bpd_partition.odb: $(PART)/floorplan/bpd_partition.odb $(call stale,$(PART)/stamps/place,$(PART_PLACE_INPUTS))
	mkdir -p $(PART)/place
	$(call pnr_run,bpd_partition,flow/bpd_partition/place.tcl,$(PART)/place/place.log)
	$(call record,$(PART)/stamps/place,$(PART_PLACE_INPUTS))

$(PART)/abstract/bpd_partition.lef: $(PART)/place/bpd_partition.odb $(call stale,$(PART)/stamps/abstract,$(PART_ABSTRACT_INPUTS))
	mkdir -p $(PART)/abstract
	for corner in SS TT FF; do \
	  ABSTRACT_CORNER=$$corner $(call pnr_run,bpd_partition,flow/bpd_partition/abstract.tcl,$(PART)/abstract/abstract_$$corner.log) || exit 1; \
	done
	$(call record,$(PART)/stamps/abstract,$(PART_ABSTRACT_INPUTS))

# Clock tree, routing and fill of the partition
PART_LATE_INPUTS := $(FLOW_COMMON) $(PART_SDC) flow/bpd_partition/setup.tcl flow/bpd_partition/corners.tcl
PART_CTS_INPUTS := $(PART_LATE_INPUTS) flow/bpd_partition/cts.tcl
PART_ROUTE_INPUTS := $(PART_LATE_INPUTS) flow/bpd_partition/route.tcl
PART_FINAL_INPUTS := $(PART_LATE_INPUTS) flow/bpd_partition/final.tcl flow/common/stream.py

$(PART)/cts/bpd_partition.odb: $(PART)/place/bpd_partition.odb $(call stale,$(PART)/stamps/cts,$(PART_CTS_INPUTS))
	mkdir -p $(PART)/cts
	$(call pnr_run,bpd_partition,flow/bpd_partition/cts.tcl,$(PART)/cts/cts.log)
	$(call record,$(PART)/stamps/cts,$(PART_CTS_INPUTS))

$(PART)/route/bpd_partition.odb: $(PART)/cts/bpd_partition.odb $(call stale,$(PART)/stamps/route,$(PART_ROUTE_INPUTS))
	mkdir -p $(PART)/route
	$(call pnr_run,bpd_partition,flow/bpd_partition/route.tcl,$(PART)/route/route.log)
	$(call record,$(PART)/stamps/route,$(PART_ROUTE_INPUTS))

$(PART)/final/final.gds: $(PART)/route/bpd_partition.odb $(call stale,$(PART)/stamps/final,$(PART_FINAL_INPUTS))
	mkdir -p $(PART)/final
	$(call pnr_run,bpd_partition,flow/bpd_partition/final.tcl,$(PART)/final/final.log)
	$(call record,$(PART)/stamps/final,$(PART_FINAL_INPUTS))

# Hand-off views of the routed partition, one corner in each session
PART_VIEWS_INPUTS := $(PART_LATE_INPUTS) flow/bpd_partition/views.tcl constraints/bpd_partition/abstract.sdc

$(PART)/views/bpd_partition_ss.lib: $(PART)/final/final.gds $(call stale,$(PART)/stamps/views,$(PART_VIEWS_INPUTS))
	mkdir -p $(PART)/views
	for corner in FF TT SS; do \
	  VIEW_CORNER=$$corner $(call pnr_run,bpd_partition,flow/bpd_partition/views.tcl,$(PART)/views/views_$$corner.log) || exit 1; \
	done
	$(call record,$(PART)/stamps/views,$(PART_VIEWS_INPUTS))

synth-bpd_partition: $(PART)/synth/synth.v
floorplan-bpd_partition: $(PART)/floorplan/bpd_partition.odb
place-bpd_partition: $(PART)/place/bpd_partition.odb
cts-bpd_partition: $(PART)/cts/bpd_partition.odb
route-bpd_partition: $(PART)/route/bpd_partition.odb
final-bpd_partition: $(PART)/final/final.gds
views-bpd_partition: $(PART)/views/bpd_partition_ss.lib
abstract: $(PART)/abstract/bpd_partition.lef

# Cluster
TOP := $(BUILD)/bpd_cluster
TOP_SDC := $(sort $(wildcard constraints/bpd_cluster/*.sdc))
PART_VIEWS := $(PART)/abstract/bpd_partition.lef
TOP_SYNTH_INPUTS := $(RTL) constraints/bpd_cluster/func.sdc tools/synth.tcl flow/common/kit.tcl
TOP_FLOORPLAN_INPUTS := $(FLOW_COMMON) $(TOP_SDC) flow/bpd_cluster/setup.tcl flow/bpd_cluster/scan.tcl \
	flow/bpd_cluster/floorplan.tcl flow/bpd_cluster/pdn.tcl
TOP_PLACE_INPUTS := $(FLOW_COMMON) $(TOP_SDC) flow/bpd_cluster/setup.tcl flow/bpd_cluster/scan.tcl flow/bpd_cluster/place.tcl

$(TOP)/synth/synth.v: $(PART_VIEWS) $(call stale,$(TOP)/stamps/synth,$(TOP_SYNTH_INPUTS))
	$(call synth_run,bpd_cluster,$(abspath $(RTL)),$(CURDIR)/constraints/bpd_cluster/func.sdc,$(CURDIR)/$(TOP)/synth,0,0,\
		bpd_partition,$(CURDIR)/$(PART)/abstract/bpd_partition_ss.lib,$(CURDIR)/$(PART)/abstract/bpd_partition.lef)
	$(call record,$(TOP)/stamps/synth,$(TOP_SYNTH_INPUTS))

$(TOP)/floorplan/bpd_cluster.odb: $(TOP)/synth/synth.v $(PART_VIEWS) $(call stale,$(TOP)/stamps/floorplan,$(TOP_FLOORPLAN_INPUTS))
	mkdir -p $(TOP)/floorplan
	$(call pnr_run,bpd_cluster,flow/bpd_cluster/floorplan.tcl,$(TOP)/floorplan/floorplan.log)
	$(call record,$(TOP)/stamps/floorplan,$(TOP_FLOORPLAN_INPUTS))

$(TOP)/place/bpd_cluster.odb: $(TOP)/floorplan/bpd_cluster.odb $(call stale,$(TOP)/stamps/place,$(TOP_PLACE_INPUTS))
	mkdir -p $(TOP)/place
	$(call pnr_run,bpd_cluster,flow/bpd_cluster/place.tcl,$(TOP)/place/place.log)
	$(call record,$(TOP)/stamps/place,$(TOP_PLACE_INPUTS))

synth-bpd_cluster: $(TOP)/synth/synth.v
floorplan-bpd_cluster: $(TOP)/floorplan/bpd_cluster.odb
place-bpd_cluster: $(TOP)/place/bpd_cluster.odb

# Clock tree and routing of the cluster
# The tree and the routing time the partitions by the views of the routed
# partition, whose clock tree sets the insertion delay that the top balances.
.PHONY: cts-bpd_cluster route-bpd_cluster eco-bpd_cluster final-bpd_cluster
TOP_TIMING_VIEWS ?= $(PART)/views
TOP_LATE_INPUTS := $(FLOW_COMMON) $(TOP_SDC) flow/bpd_cluster/setup.tcl flow/bpd_cluster/corners.tcl \
	$(TOP_TIMING_VIEWS)/bpd_partition_ss.lib $(TOP_TIMING_VIEWS)/bpd_partition_ff.lib
TOP_CTS_INPUTS := $(TOP_LATE_INPUTS) flow/bpd_cluster/cts.tcl
TOP_ROUTE_INPUTS := $(TOP_LATE_INPUTS) flow/bpd_cluster/route.tcl

$(TOP)/cts/bpd_cluster.odb: $(TOP)/place/bpd_cluster.odb $(PART)/views/bpd_partition_ss.lib $(call stale,$(TOP)/stamps/cts,$(TOP_CTS_INPUTS))
	mkdir -p $(TOP)/cts
	PARTITION_TIMING_VIEWS=$(abspath $(TOP_TIMING_VIEWS)) $(call pnr_run,bpd_cluster,flow/bpd_cluster/cts.tcl,$(TOP)/cts/cts.log)
	$(call record,$(TOP)/stamps/cts,$(TOP_CTS_INPUTS))

$(TOP)/route/bpd_cluster.odb: $(TOP)/cts/bpd_cluster.odb $(call stale,$(TOP)/stamps/route,$(TOP_ROUTE_INPUTS))
	mkdir -p $(TOP)/route
	PARTITION_TIMING_VIEWS=$(abspath $(TOP_TIMING_VIEWS)) $(call pnr_run,bpd_cluster,flow/bpd_cluster/route.tcl,$(TOP)/route/route.log)
	$(call record,$(TOP)/stamps/route,$(TOP_ROUTE_INPUTS))

$(TOP)/route/bpd_cluster.png: $(TOP)/route/bpd_cluster.odb $(call stale,$(TOP)/stamps/route_picture,flow/common/picture.tcl)
	FLOW_ROOT=$(CURDIR) PICTURE_DEF=$(TOP)/route/bpd_cluster.def PICTURE_LEFS=$(CURDIR)/$(PART_VIEWS) PICTURE_PNG=$@ \
	PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen $(OPEN_TOOL) -exit flow/common/picture.tcl > $@.log 2>&1
	$(call record,$(TOP)/stamps/route_picture,flow/common/picture.tcl)

# Repair on the routed layout, fill, GDS with the partitions' layouts, and
# the bump feed points that sign-off's drop analysis takes
TOP_ECO_INPUTS := $(TOP_LATE_INPUTS) flow/bpd_cluster/eco.tcl
TOP_FINAL_INPUTS := $(TOP_LATE_INPUTS) flow/bpd_cluster/final.tcl flow/common/stream.py

$(TOP)/eco/bpd_cluster.odb: $(TOP)/route/bpd_cluster.odb $(call stale,$(TOP)/stamps/eco,$(TOP_ECO_INPUTS))
	mkdir -p $(TOP)/eco
	ECO_FROM=route ECO_TO=eco PARTITION_TIMING_VIEWS=$(abspath $(TOP_TIMING_VIEWS)) \
	  $(call pnr_run,bpd_cluster,flow/bpd_cluster/eco.tcl,$(TOP)/eco/eco.log)
	$(call record,$(TOP)/stamps/eco,$(TOP_ECO_INPUTS))

$(TOP)/eco2/bpd_cluster.odb: $(TOP)/eco/bpd_cluster.odb $(call stale,$(TOP)/stamps/eco2,$(TOP_ECO_INPUTS))
	mkdir -p $(TOP)/eco2
	ECO_FROM=eco ECO_TO=eco2 PARTITION_TIMING_VIEWS=$(abspath $(TOP_TIMING_VIEWS)) \
	  $(call pnr_run,bpd_cluster,flow/bpd_cluster/eco.tcl,$(TOP)/eco2/eco.log)
	$(call record,$(TOP)/stamps/eco2,$(TOP_ECO_INPUTS))

$(TOP)/final/final.gds: $(TOP)/eco2/bpd_cluster.odb $(PART)/views/bpd_partition_ss.lib $(call stale,$(TOP)/stamps/final,$(TOP_FINAL_INPUTS))
	mkdir -p $(TOP)/final
	PARTITION_TIMING_VIEWS=$(abspath $(TOP_TIMING_VIEWS)) $(call pnr_run,bpd_cluster,flow/bpd_cluster/final.tcl,$(TOP)/final/final.log)
	$(call record,$(TOP)/stamps/final,$(TOP_FINAL_INPUTS))

signoff/bpd_cluster.bumps.toml: $(TOP)/final/final.gds scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $(TOP)/final/final.def $@

cts-bpd_cluster: $(TOP)/cts/bpd_cluster.odb
route-bpd_cluster: $(TOP)/route/bpd_cluster.odb $(TOP)/route/bpd_cluster.png
eco-bpd_cluster: $(TOP)/eco2/bpd_cluster.odb
final-bpd_cluster: $(TOP)/final/final.gds signoff/bpd_cluster.bumps.toml

# Pictures of the placed and final levels, and the documents' copies of the
# final ones, scaled down to 64 colours
pictures: $(PART)/place/bpd_partition.png $(TOP)/place/bpd_cluster.png
final-pictures: $(PART)/final/bpd_partition.png $(TOP)/final/bpd_cluster.png

.PHONY: doc-pictures
doc-pictures: final-pictures
	convert $(PART)/final/bpd_partition.png -resize 700x -colors 64 doc/images/bpd_partition_final.png
	convert $(TOP)/final/bpd_cluster.png -resize 1600x -colors 64 doc/images/bpd_cluster_final.png

$(PART)/final/bpd_partition.png: $(PART)/final/final.gds $(call stale,$(PART)/stamps/final_picture,flow/common/picture.tcl)
	FLOW_ROOT=$(CURDIR) PICTURE_DEF=$(PART)/final/final.def PICTURE_LEFS= PICTURE_PNG=$@ \
	PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen $(OPEN_TOOL) -exit flow/common/picture.tcl > $@.log 2>&1
	$(call record,$(PART)/stamps/final_picture,flow/common/picture.tcl)

$(TOP)/final/bpd_cluster.png: $(TOP)/final/final.gds $(call stale,$(TOP)/stamps/final_picture,flow/common/picture.tcl)
	FLOW_ROOT=$(CURDIR) PICTURE_DEF=$(TOP)/final/final.def PICTURE_LEFS=$(CURDIR)/$(PART_VIEWS) PICTURE_PNG=$@ \
	PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen $(OPEN_TOOL) -exit flow/common/picture.tcl > $@.log 2>&1
	$(call record,$(TOP)/stamps/final_picture,flow/common/picture.tcl)

$(PART)/place/bpd_partition.png: $(PART)/place/bpd_partition.odb $(call stale,$(PART)/stamps/picture,flow/common/picture.tcl)
	FLOW_ROOT=$(CURDIR) PICTURE_DEF=$(PART)/place/bpd_partition.def PICTURE_LEFS= PICTURE_PNG=$@ \
	PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen $(OPEN_TOOL) -exit flow/common/picture.tcl > $@.log 2>&1
	$(call record,$(PART)/stamps/picture,flow/common/picture.tcl)

$(TOP)/place/bpd_cluster.png: $(TOP)/place/bpd_cluster.odb $(call stale,$(TOP)/stamps/picture,flow/common/picture.tcl)
	FLOW_ROOT=$(CURDIR) PICTURE_DEF=$(TOP)/place/bpd_cluster.def PICTURE_LEFS=$(CURDIR)/$(PART_VIEWS) PICTURE_PNG=$@ \
	PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen $(OPEN_TOOL) -exit flow/common/picture.tcl > $@.log 2>&1
	$(call record,$(TOP)/stamps/picture,flow/common/picture.tcl)

# Floorplan and scan targets of the placed levels
check_floorplan = FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(CURDIR)/$(BUILD)/$1 CHECK_LEVEL=$1 CHECK_DEF=$2 CHECK_CHAINS=$3 \
	$(OPEN_TOOL) -no_splash -exit scripts/check_floorplan.tcl

PLACED_STAGES ?= $(PART)/place/bpd_partition.odb $(TOP)/place/bpd_cluster.odb

check-floorplan: $(PLACED_STAGES)
	$(call check_floorplan,bpd_partition,$(PART)/place/bpd_partition.def,$(PART)/place/scan_chains.txt)
	$(call check_floorplan,bpd_cluster,$(TOP)/place/bpd_cluster.def,)

# Own checks of the final layouts
.PHONY: flat-timing layout-targets layout-targets-bpd_partition layout-targets-bpd_cluster

# Final layouts that the own checks of each level wait for
# A planted fault sets these empty, so that its copy is checked as it stands
# and no stage is remade from the files that the copy lacks.
PART_FINAL_STAGES ?= $(PART)/final/final.gds
TOP_FINAL_STAGES ?= $(PART)/final/final.gds $(TOP)/final/final.gds

# Flat timing of the cluster with eight copies of the partition
# One session for each mode and corner, since corners loaded together mix
# their latencies. Every session writes its figures, failing or not; the
# target fails if any session does.
FLAT_OUT ?= $(BUILD)/flat_timing
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_TOP_NETLIST ?= $(TOP)/final/bpd_cluster.v
FLAT_TOP_SPEF ?= $(TOP)/final/bpd_cluster.spef
FLAT_PART_NETLIST ?= $(PART)/views/bpd_partition.v
FLAT_PART_SPEF ?= $(PART)/views/bpd_partition.spef
FLAT_CONSTRAINTS ?= constraints/bpd_cluster
FLAT_STAGES ?= $(TOP)/final/final.gds $(PART)/views/bpd_partition_ss.lib

flat-timing: $(FLAT_STAGES)
	rm -rf $(FLAT_OUT)
	mkdir -p $(FLAT_OUT)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    echo "flat timing: $$mode mode at $$corner"; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_OUT) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_PART_SPEF=$(FLAT_PART_SPEF) \
	    FLAT_CONSTRAINTS=$(abspath $(FLAT_CONSTRAINTS)) \
	    $(call check_run,scripts/flat_timing.tcl,$(FLAT_OUT)/$${mode}_$$corner.log) || status=1; \
	    grep -h '^flat: ' $(FLAT_OUT)/$${mode}_$$corner.log | sed 's/^/    /'; \
	  done; \
	done; \
	cat $(FLAT_OUT)/summary_*.txt > $(FLAT_OUT)/summary.txt; \
	echo "flat timing: summary in $(FLAT_OUT)/summary.txt"; \
	exit $$status

# Layout targets that sign-off does not measure
# Each run is a database, a corner and the sections judged there, joined by
# colons, the sections by plus signs. The
# partition's utilization is judged on the floorplan, where the specification
# sizes the core; the routed figure stands in the final stage's summary.
# $(call layout_targets,level,extra LEFs,runs)
layout_targets = mkdir -p $(BUILD)/$1/targets; status=0; \
	for run in $3; do \
	  database=$${run%%:*}; rest=$${run\#*:}; corner=$${rest%%:*}; sections=$$(echo $${rest\#*:} | tr + ' '); \
	  log=$(BUILD)/$1/targets/targets_$$(basename $$(dirname $$database))_$$corner.log; \
	  TARGETS_LEVEL=$1 TARGETS_DB=$$database TARGETS_LEFS="$2" TARGETS_VIEWS=$(TOP_TIMING_VIEWS) \
	  TARGETS_CORNER=$$corner TARGETS_SECTIONS="$$sections" \
	  $(call check_run,scripts/layout_targets.tcl,$$log) || status=1; \
	  grep -h '^target' $$log; \
	done; \
	exit $$status

layout-targets: layout-targets-bpd_partition layout-targets-bpd_cluster

layout-targets-bpd_partition: $(PART_FINAL_STAGES)
	@$(call layout_targets,bpd_partition,,$(PART)/floorplan/bpd_partition.odb:SS:utilization \
	  $(PART)/final/bpd_partition.odb:SS:slvt+clocks $(PART)/final/bpd_partition.odb:FF:clocks)

layout-targets-bpd_cluster: $(TOP_FINAL_STAGES)
	@$(call layout_targets,bpd_cluster,$(TOP_TIMING_VIEWS)/bpd_partition.lef,$(TOP)/final/bpd_cluster.odb:SS:channels+slvt+clocks \
	  $(TOP)/final/bpd_cluster.odb:FF:clocks)
