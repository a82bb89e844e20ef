# Hand-off views of both levels, and their read-back

.PHONY: views views-bpd_cluster views-check

# Release 1.1's views, release 1.2's from the ECO'd layouts, release 1.3's from
# the spared ones and release 1.4's cluster from its new run
views: views-bpd_partition views-bpd_cluster views-eco views-spares views-ports

# Views of the final cluster, one corner in each session
# The sessions take VIEWS_THREADS in place of THREADS, which every stage's
# stamp covers, so that a smaller count here remakes no stage.
VIEWS_THREADS ?= $(THREADS)
TOP_VIEWS_INPUTS := $(TOP_LATE_INPUTS) $(TOP_TIMING_VIEWS)/bpd_partition_tt.lib flow/bpd_cluster/views.tcl

$(TOP)/views/bpd_cluster_ss.lib: $(TOP)/final/final.gds $(PART)/views/bpd_partition_ss.lib \
		$(call stale,$(TOP)/stamps/views,$(TOP_VIEWS_INPUTS))
	mkdir -p $(TOP)/views
	for corner in FF TT SS; do \
	  VIEW_CORNER=$$corner PARTITION_TIMING_VIEWS=$(abspath $(TOP_TIMING_VIEWS)) \
	  $(let THREADS,$(VIEWS_THREADS),$(call pnr_run,bpd_cluster,flow/bpd_cluster/views.tcl,$(TOP)/views/views_$$corner.log)) \
	  || exit 1; \
	  grep -h '^views: ' $(TOP)/views/views_$$corner.log || true; \
	done
	$(call record,$(TOP)/stamps/views,$(TOP_VIEWS_INPUTS))

views-bpd_cluster: $(TOP)/views/bpd_cluster_ss.lib

# Read-back of the views
# Each view is read in a session of its own: the abstract with the kit's
# technology and the stream, the flat layout of a level at each corner, and
# that corner's timing model against the layout's port slacks. A view that
# can't be read, or a model whose slack at any port is further than the
# tolerance from the layout's, fails the target.
# The tolerance is about 1% of the core period. A model holds each port's
# wire as a lumped pin load, which on the syndrome nets from the notch (15 fF)
# shifts the driver's delay by up to 7 ps, while a model of another corner or
# layout is off by tens of picoseconds or more.
VIEWS_CHECK_OUT ?= $(BUILD)/views_check
VIEWS_CHECK_CORNERS ?= SS TT FF
VIEWS_TOLERANCE_PS ?= 10
VIEWS_PART_DIR ?= $(PART)/views
VIEWS_TOP_DIR ?= $(TOP)/views
VIEWS_CHECK_STAGES ?= $(PART)/views/bpd_partition_ss.lib $(TOP)/views/bpd_cluster_ss.lib
VIEWS_SESSIONS := abstract: $(foreach corner,$(VIEWS_CHECK_CORNERS),layout:$(corner) model:$(corner))

views-check: $(VIEWS_CHECK_STAGES)
	rm -rf $(VIEWS_CHECK_OUT)
	mkdir -p $(VIEWS_CHECK_OUT)
	@status=0; \
	for level in $(LEVELS); do \
	  views=$(VIEWS_PART_DIR); [ $$level = bpd_cluster ] && views=$(VIEWS_TOP_DIR); \
	  for session in $(VIEWS_SESSIONS); do \
	    kind=$${session%%:*}; corner=$${session#*:}; \
	    log=$(VIEWS_CHECK_OUT)/$${level}_$$kind$${corner:+_$$corner}.log; \
	    echo "views check: $$level $$kind $$corner"; \
	    VIEWS_LEVEL=$$level VIEWS_KIND=$$kind VIEWS_CORNER=$$corner VIEWS_DIR=$$views \
	    VIEWS_PART_DIR=$(VIEWS_PART_DIR) VIEWS_OUT=$(VIEWS_CHECK_OUT) VIEWS_PYTHON=$(PYTHON) \
	    VIEWS_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
	    $(call check_run,scripts/read_views.tcl,$$log) || status=1; \
	    grep -h '^views: ' $$log | sed 's/^/    /'; \
	  done; \
	done; \
	cat $(VIEWS_CHECK_OUT)/*.txt > $(VIEWS_CHECK_OUT)/summary.txt; \
	echo "views check: summary in $(VIEWS_CHECK_OUT)/summary.txt"; \
	exit $$status
