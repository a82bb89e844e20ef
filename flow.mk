# Physical flow: synthesis, floorplan and placement of both levels

include tools/tools.mk

BUILD := build
RTL := $(sort $(wildcard rtl/*.v))
FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))
OPEN_TOOL ?= openroad

.PHONY: synth floorplan place abstract pictures check-floorplan
.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level))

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

synth-bpd_partition: $(PART)/synth/synth.v
floorplan-bpd_partition: $(PART)/floorplan/bpd_partition.odb
place-bpd_partition: $(PART)/place/bpd_partition.odb
abstract: $(PART)/abstract/bpd_partition.lef

# Cluster
TOP := $(BUILD)/bpd_cluster
TOP_SDC := $(sort $(wildcard constraints/bpd_cluster/*.sdc))
PART_VIEWS := $(PART)/abstract/bpd_partition.lef
TOP_SYNTH_INPUTS := $(RTL) constraints/bpd_cluster/func.sdc tools/synth.tcl flow/common/kit.tcl
TOP_FLOORPLAN_INPUTS := $(FLOW_COMMON) $(TOP_SDC) flow/bpd_cluster/setup.tcl \
	flow/bpd_cluster/floorplan.tcl flow/bpd_cluster/pdn.tcl
TOP_PLACE_INPUTS := $(FLOW_COMMON) $(TOP_SDC) flow/bpd_cluster/setup.tcl flow/bpd_cluster/place.tcl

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

# Pictures of the placed levels
pictures: $(PART)/place/bpd_partition.png $(TOP)/place/bpd_cluster.png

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

check-floorplan: $(PART)/place/bpd_partition.odb $(TOP)/place/bpd_cluster.odb
	$(call check_floorplan,bpd_partition,$(PART)/place/bpd_partition.def,$(PART)/place/scan_chains.txt)
	$(call check_floorplan,bpd_cluster,$(TOP)/place/bpd_cluster.def,)
