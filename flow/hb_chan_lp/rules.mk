# ----------------------------------------------------------------------------
# rules.mk
# Channel slice flow, checks, views and sign-off
# ----------------------------------------------------------------------------

SLICE_LP_CONFIG     = flow/hb_chan_lp/config.mk
SLICE_LP_WORK       = build/hb_chan_lp
SLICE_LP_RESULTS    = $(SLICE_LP_WORK)/results/ihp-sg13g2/hb_chan/base
SLICE_LP_REPORTS    = $(SLICE_LP_WORK)/reports/ihp-sg13g2/hb_chan/base
SLICE_LP_ORFS       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(SLICE_LP_CONFIG) WORK_HOME=$(SLICE_LP_WORK) NUM_CORES=$(NUM_CORES)
SLICE_LP_PLACED     = $(SLICE_LP_RESULTS)/3_place.odb

KIT_LIB          = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SLICE_LP_CHECK_ENV  = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
                   CHECK_SLOW_LIBS=$(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                   CHECK_FAST_LIBS=$(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   CHECK_ODB=$(SLICE_LP_PLACED)

# ============================================================================
# Flow stages
# ============================================================================

.PHONY: hb_chan_lp-synth hb_chan_lp-floorplan hb_chan_lp-place hb_chan_lp-cts hb_chan_lp-route hb_chan_lp-finish
hb_chan_lp-synth:
	$(SLICE_LP_ORFS) synth
	$(SLICE_LP_ORFS) synth-report

hb_chan_lp-floorplan:
	$(SLICE_LP_ORFS) floorplan

hb_chan_lp-place:
	$(SLICE_LP_ORFS) place

hb_chan_lp-cts:
	$(SLICE_LP_ORFS) cts

hb_chan_lp-route:
	$(SLICE_LP_ORFS) route

# The flow's GDS merge depends on a phony target, so its finish streams the
# GDS again on every call, with new time stamps, and the file no longer
# matches the one that sign-off judged. The merge therefore runs only when
# the GDS is missing or older than the final DEF.
SLICE_LP_LOGS       = $(SLICE_LP_WORK)/logs/ihp-sg13g2/hb_chan/base

hb_chan_lp-finish:
	$(SLICE_LP_ORFS) $(SLICE_LP_LOGS)/6_report.log $(SLICE_LP_RESULTS)/6_final.v $(SLICE_LP_RESULTS)/6_final.sdc
	if [ ! -f $(SLICE_LP_RESULTS)/6_final.gds ] || [ $(SLICE_LP_RESULTS)/6_final.def -nt $(SLICE_LP_RESULTS)/6_final.gds ]; then \
	    $(SLICE_LP_ORFS) finish || exit 1; \
	fi



# ============================================================================
# Checks of the placed slice
# ============================================================================

.PHONY: hb_chan_lp-check hb_chan_lp-timing hb_chan_lp-early
hb_chan_lp-check: hb_chan_lp-place
	$(SLICE_LP_CHECK_ENV) CHECK_SDC=constraints/hb_chan.sdc \
	    openroad -no_init -exit flow/common/check_placed.tcl
	$(SLICE_LP_CHECK_ENV) CHECK_SDC=constraints/hb_chan_shift.sdc \
	    openroad -no_init -exit flow/common/check_placed.tcl
	TRACE_ODB=$(SLICE_LP_PLACED) openroad -no_init -exit flow/hb_chan/scan_trace.tcl

hb_chan_lp-timing: hb_chan_lp-place
	$(SLICE_LP_CHECK_ENV) CHECK_SDC=constraints/hb_chan.sdc \
	    openroad -no_init -exit flow/common/report_timing.tcl > $(SLICE_LP_REPORTS)/3_place_timing.rpt
	grep -A12 '^clock ' $(SLICE_LP_REPORTS)/3_place_timing.rpt

hb_chan_lp-early: hb_chan_lp-place
	signoff run signoff/hb_chan_lp.toml --early $(SLICE_LP_PLACED)

# ============================================================================
# Views, sign-off and scan flush of the routed slice
# ============================================================================

# One session for each corner, so that each view has its own corner's clock
# to output. The views are written again for a newer routed database or
# newer view constraints. They read the routed database and its parasitics
# under a stem of their own, whose constraints have no driving cell on the
# clocks and define the gapped clock on the rx_clk port as well.
SLICE_LP_VIEWS      = $(SLICE_LP_RESULTS)/6_views

.PHONY: hb_chan_lp-views hb_chan_lp-signoff hb_chan_lp-signoff-run
hb_chan_lp-views: hb_chan_lp-finish
	if [ ! -f $(SLICE_LP_RESULTS)/hb_chan.lef ] || [ $(SLICE_LP_RESULTS)/6_final.odb -nt $(SLICE_LP_RESULTS)/hb_chan.lef ] \
	        || [ flow/hb_chan/views_sdc.tcl -nt $(SLICE_LP_RESULTS)/hb_chan.lef ]; then \
	    ln -sf 6_final.odb $(SLICE_LP_VIEWS).odb && \
	    ln -sf 6_final.spef $(SLICE_LP_VIEWS).spef && \
	    tclsh flow/hb_chan/views_sdc.tcl $(SLICE_LP_RESULTS)/6_final.sdc $(SLICE_LP_VIEWS).sdc || exit 1; \
	    for corner in fast typ slow; do \
	        $(SLICE_LP_ORFS) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=6_views || exit 1; \
	    done; \
	fi

# The whole run records its figures in runs/signoff.csv. The -run target
# judges what is built, without remaking it.
SIGNOFF_JOBS ?= 8
hb_chan_lp-signoff: hb_chan_lp-finish
	$(MAKE) hb_chan_lp-signoff-run

hb_chan_lp-signoff-run:
	signoff run signoff/hb_chan_lp.toml --record -j $(SIGNOFF_JOBS)

# The release bars compare the figures with the record, so this run follows
# a --record run on the same build.
.PHONY: hb_chan_lp-release-run
hb_chan_lp-release-run:
	signoff run signoff/hb_chan_lp.toml --release -j $(SIGNOFF_JOBS)

# Sign-off does not trace the chain, so a pattern is shifted through the
# routed netlist. The cell models come from the kit's Liberty.
SLICE_LP_FLUSH      = $(SLICE_LP_WORK)/flush

.PHONY: hb_chan_lp-scan-flush
hb_chan_lp-scan-flush: hb_chan_lp-finish
	mkdir -p $(SLICE_LP_FLUSH)
	yosys -q -p "read_liberty -ignore_miss_func $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib; \
	    write_verilog -noattr $(SLICE_LP_FLUSH)/cells.v"
	iverilog -g2012 -o $(SLICE_LP_FLUSH)/flush \
	    -P scan_flush_tb.CHAIN_LENGTH=$$(wc -l < $(SLICE_LP_REPORTS)/scan_chain.txt) \
	    flow/hb_chan/scan_flush_tb.sv $(SLICE_LP_FLUSH)/cells.v $(SLICE_LP_RESULTS)/6_final.v
	vvp -n $(SLICE_LP_FLUSH)/flush | tee $(SLICE_LP_FLUSH)/flush.log
	grep -q "FLUSH PASS" $(SLICE_LP_FLUSH)/flush.log

.PHONY: hb_chan_lp-clean
hb_chan_lp-clean:
	rm -rf $(SLICE_LP_WORK)
