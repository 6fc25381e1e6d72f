# ----------------------------------------------------------------------------
# rules.mk
# Channel slice flow, checks, views and sign-off
# ----------------------------------------------------------------------------

SLICE_CONFIG     = flow/hb_chan/config.mk
SLICE_WORK       = build/hb_chan
SLICE_RESULTS    = $(SLICE_WORK)/results/ihp-sg13g2/hb_chan/base
SLICE_REPORTS    = $(SLICE_WORK)/reports/ihp-sg13g2/hb_chan/base
SLICE_ORFS       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) NUM_CORES=$(NUM_CORES)
SLICE_PLACED     = $(SLICE_RESULTS)/3_place.odb

KIT_LIB          = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SLICE_CHECK_ENV  = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
                   CHECK_SLOW_LIBS=$(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                   CHECK_FAST_LIBS=$(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   CHECK_ODB=$(SLICE_PLACED)

# ============================================================================
# Flow stages
# ============================================================================

.PHONY: hb_chan-synth hb_chan-floorplan hb_chan-place hb_chan-cts hb_chan-route hb_chan-finish
hb_chan-synth:
	$(SLICE_ORFS) synth
	$(SLICE_ORFS) synth-report

hb_chan-floorplan:
	$(SLICE_ORFS) floorplan

hb_chan-place:
	$(SLICE_ORFS) place

hb_chan-cts:
	$(SLICE_ORFS) cts

hb_chan-route:
	$(SLICE_ORFS) route

# The flow's GDS merge depends on a phony target, so its finish streams the
# GDS again on every call, with new time stamps, and the file no longer
# matches the one that sign-off judged. The merge therefore runs only when
# the GDS is missing or older than the final DEF.
SLICE_LOGS       = $(SLICE_WORK)/logs/ihp-sg13g2/hb_chan/base

hb_chan-finish:
	$(SLICE_ORFS) $(SLICE_LOGS)/6_report.log $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.sdc
	if [ ! -f $(SLICE_RESULTS)/6_final.gds ] || [ $(SLICE_RESULTS)/6_final.def -nt $(SLICE_RESULTS)/6_final.gds ]; then \
	    $(SLICE_ORFS) finish || exit 1; \
	fi

place: hb_chan-place

# ============================================================================
# Checks of the placed slice
# ============================================================================

.PHONY: hb_chan-check hb_chan-timing hb_chan-early
hb_chan-check: hb_chan-place
	$(SLICE_CHECK_ENV) CHECK_SDC=constraints/hb_chan.sdc \
	    openroad -no_init -exit flow/common/check_placed.tcl
	$(SLICE_CHECK_ENV) CHECK_SDC=constraints/hb_chan_shift.sdc \
	    openroad -no_init -exit flow/common/check_placed.tcl
	TRACE_ODB=$(SLICE_PLACED) openroad -no_init -exit flow/hb_chan/scan_trace.tcl

hb_chan-timing: hb_chan-place
	$(SLICE_CHECK_ENV) CHECK_SDC=constraints/hb_chan.sdc \
	    openroad -no_init -exit flow/common/report_timing.tcl > $(SLICE_REPORTS)/3_place_timing.rpt
	grep -A12 '^clock ' $(SLICE_REPORTS)/3_place_timing.rpt

hb_chan-early: hb_chan-place
	signoff run signoff/hb_chan.toml --early $(SLICE_PLACED)

# ============================================================================
# Views, sign-off and scan flush of the routed slice
# ============================================================================

# One session for each corner, so that each view has its own corner's clock
# to output. The views are written again for a newer routed database or
# newer view constraints. They read the routed database and its parasitics
# under a stem of their own, whose constraints have no driving cell on the
# clocks and define the gapped clock on the rx_clk port as well.
SLICE_VIEWS      = $(SLICE_RESULTS)/6_views

.PHONY: hb_chan-views hb_chan-signoff hb_chan-signoff-run
hb_chan-views: hb_chan-finish
	if [ ! -f $(SLICE_RESULTS)/hb_chan.lef ] || [ $(SLICE_RESULTS)/6_final.odb -nt $(SLICE_RESULTS)/hb_chan.lef ] \
	        || [ flow/hb_chan/views_sdc.tcl -nt $(SLICE_RESULTS)/hb_chan.lef ]; then \
	    ln -sf 6_final.odb $(SLICE_VIEWS).odb && \
	    ln -sf 6_final.spef $(SLICE_VIEWS).spef && \
	    tclsh flow/hb_chan/views_sdc.tcl $(SLICE_RESULTS)/6_final.sdc $(SLICE_VIEWS).sdc || exit 1; \
	    for corner in fast typ slow; do \
	        $(SLICE_ORFS) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=6_views || exit 1; \
	    done; \
	fi

# The whole run records its figures in runs/signoff.csv. The -run target
# judges what is built, without remaking it.
SIGNOFF_JOBS ?= 8
hb_chan-signoff: hb_chan-finish
	$(MAKE) hb_chan-signoff-run

hb_chan-signoff-run:
	signoff run signoff/hb_chan.toml --record -j $(SIGNOFF_JOBS)

# Sign-off does not trace the chain, so a pattern is shifted through the
# routed netlist. The cell models come from the kit's Liberty.
SLICE_FLUSH      = $(SLICE_WORK)/flush

.PHONY: hb_chan-scan-flush
hb_chan-scan-flush: hb_chan-finish
	mkdir -p $(SLICE_FLUSH)
	yosys -q -p "read_liberty -ignore_miss_func $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib; \
	    write_verilog -noattr $(SLICE_FLUSH)/cells.v"
	iverilog -g2012 -o $(SLICE_FLUSH)/flush \
	    -P scan_flush_tb.CHAIN_LENGTH=$$(wc -l < $(SLICE_REPORTS)/scan_chain.txt) \
	    flow/hb_chan/scan_flush_tb.sv $(SLICE_FLUSH)/cells.v $(SLICE_RESULTS)/6_final.v
	vvp -n $(SLICE_FLUSH)/flush | tee $(SLICE_FLUSH)/flush.log
	grep -q "FLUSH PASS" $(SLICE_FLUSH)/flush.log

.PHONY: hb_chan-clean
hb_chan-clean:
	rm -rf $(SLICE_WORK)
