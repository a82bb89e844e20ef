# The ports' reset mend tried in metal on release 1.3's cluster
# Kept as the record of a try that release 1.4 does not use: the rewiring of
# release 1.3's top spare cells into the three gates, with the touched nets
# routed again, timed on extracted wires. Its report of the three ports'
# paths, build/metal/bpd_cluster/metal/reports/ports.txt, shows why release
# 1.4 is a new run instead. Neither the sign-off nor CI runs it.

MTL := $(BUILD)/metal
MTL_TOP := $(MTL)/bpd_cluster
MTL_TOP_INPUTS := $(FLOW_COMMON) $(TOP_SDC) flow/bpd_cluster/setup.tcl flow/bpd_cluster/corners.tcl \
	flow/bpd_cluster/metal.tcl $(SPR_PART)/views/bpd_partition_ss.lib

.PHONY: metal-try

$(MTL_TOP)/metal/bpd_cluster.odb: $(SPR_TOP)/final/final.gds \
		$(call stale,$(MTL_TOP)/stamps/metal,$(MTL_TOP_INPUTS) $(SPR_TOP)/plan/groups.tsv)
	mkdir -p $(MTL_TOP)/metal
	METAL_START_DB=$(CURDIR)/$(SPR_TOP)/final/bpd_cluster.odb METAL_GROUPS=$(CURDIR)/$(SPR_TOP)/plan/groups.tsv \
	PARTITION_TIMING_VIEWS=$(abspath $(SPR_PART)/views) \
	  $(call pnr_run,metal/bpd_cluster,flow/bpd_cluster/metal.tcl,$(MTL_TOP)/metal/metal.log)
	$(call record,$(MTL_TOP)/stamps/metal,$(MTL_TOP_INPUTS) $(SPR_TOP)/plan/groups.tsv)

metal-try: $(MTL_TOP)/metal/bpd_cluster.odb
	grep -h -B1 -A0 'slack' $(MTL_TOP)/metal/reports/ports.txt
