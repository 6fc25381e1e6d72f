# ----------------------------------------------------------------------------
# lp_checks.mk
# Project checks on revision 1.1
# ----------------------------------------------------------------------------

LP_CHECKS_WORK   = build/checks_lp
LP_SLICE_RESULTS = build/hb_chan_lp/results/ihp-sg13g2/hb_chan/base
LP_TOP_RESULTS   = build/hingeback_lp/results/ihp-sg13g2/hingeback/final
LP_TOP_BASE      = build/hingeback_lp/results/ihp-sg13g2/hingeback/base
LP_DESIGN_FILES  = $(shell jq -r '.files[]' design_lp.json)

# The same four-state runs, levels report, flat timing and shift through
# every chain as for release 1.0, on the revision's RTL, netlists and
# sign-off runs, the proof that every gated bank holds as before, and the
# own runs against the survivors and against release 1.0's defects.
.PHONY: lp-checks lp-xcheck lp-levels lp-flat lp-scan
lp-checks:
	mkdir -p $(LP_CHECKS_WORK)
	status=0; \
	$(MAKE) lp-equiv lp-equiv-fails || status=1; \
	$(MAKE) lp-survivors || status=1; \
	$(MAKE) lp-defects || status=1; \
	$(MAKE) lp-xcheck || status=1; \
	$(MAKE) lp-levels || status=1; \
	$(MAKE) lp-flat || status=1; \
	$(MAKE) hb_chan_lp-scan-flush || status=1; \
	$(MAKE) lp-scan || status=1; \
	$(MAKE) antenna-strict-sample || status=1; \
	$(MAKE) lp-diodes lp-diodes-fails || status=1; \
	$(MAKE) antenna-strict CHECKS_TOP=$(LP_TOP_RESULTS) CHECKS_WORK=$(LP_CHECKS_WORK) || status=1; \
	exit $$status

lp-xcheck:
	$(MAKE) xcheck-rtl xcheck-netlist DESIGN_FILES="$(LP_DESIGN_FILES)" CHECKS_SLICE=$(LP_SLICE_RESULTS) \
	    XCHECK_WORK=$(LP_CHECKS_WORK)/xcheck

lp-levels:
	$(MAKE) levels-report CHECKS_SLICE=$(LP_SLICE_RESULTS) CHECKS_TOP=$(LP_TOP_RESULTS) \
	    HINGEBACK_SLOW="$(HINGEBACK_LP_SLOW)" HINGEBACK_FAST="$(HINGEBACK_LP_FAST)" \
	    LEVELS_TOP="LEVEL_DESIGN=hingeback LEVEL_RESULTS=$(LP_TOP_RESULTS) LEVEL_ROUNDING=5.0 LEVEL_START_RESULTS=$(LP_TOP_BASE)" \
	    LEVELS_WORK=$(LP_CHECKS_WORK)/levels

# LP_FLAT_TOP_RUN and LP_FLAT_TOP_NETLIST may name a run with parasitics
# alone and the flow's netlist, to judge a database before its whole run.
LP_FLAT_TOP_RUN     ?= build/signoff/hingeback_lp
LP_FLAT_TOP_NETLIST ?= $(LP_FLAT_TOP_RUN)/layout/final.v
LP_FLAT_WORK        ?= $(LP_CHECKS_WORK)/flat

lp-flat:
	$(MAKE) flat-timing FLAT_TOP_RUN=$(LP_FLAT_TOP_RUN) FLAT_SLICE_RUN=build/signoff/hb_chan_lp \
	    FLAT_SLOW_LIBS="$(filter-out %/hb_chan_slow.lib,$(HINGEBACK_LP_SLOW))" \
	    FLAT_FAST_LIBS="$(filter-out %/hb_chan_fast.lib,$(HINGEBACK_LP_FAST))" \
	    FLAT_TIMING="FLAT_TOP_NETLIST=$(LP_FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=build/signoff/hb_chan_lp/layout/final.v FLAT_TOP_SDC=constraints/hingeback_lp.sdc sta -no_init -exit scripts/flat_timing.tcl" \
	    FLAT_WORK=$(LP_FLAT_WORK)

lp-scan:
	$(MAKE) scan-flush-top SCAN_NETLIST=$(LP_TOP_RESULTS)/6_final.v SCAN_SLICE=$(LP_SLICE_RESULTS)/6_final.v \
	    SCAN_CHAINS=build/hingeback_lp/reports/ihp-sg13g2/hingeback/base/scan_chains.txt \
	    SCAN_WORK=$(LP_CHECKS_WORK)/scan

# ============================================================================
# Diodes at the blocks' edges
# ============================================================================

# Every signal input of a slice or an SRAM, and every gate that a slice
# drives, has a diode of its net beside it in the final database
# (check_diodes.tcl). The check is seen to fail on the tree's database,
# which the diodes reach only at global routing.
LP_DIODES_CHECK = LP_DIR=flow/hingeback_lp openroad -no_init -exit flow/hingeback_lp/check_diodes.tcl

.PHONY: lp-diodes lp-diodes-fails
lp-diodes:
	mkdir -p $(LP_CHECKS_WORK)/diodes
	CHECK_ODB=$(LP_TOP_RESULTS)/6_final.odb $(LP_DIODES_CHECK) > $(LP_CHECKS_WORK)/diodes/final.log 2>&1; \
	    status=$$?; grep "^check diodes:" $(LP_CHECKS_WORK)/diodes/final.log | tail -n 20; exit $$status

lp-diodes-fails:
	mkdir -p $(LP_CHECKS_WORK)/diodes
	if CHECK_ODB=$(LP_TOP_BASE)/4_cts.odb $(LP_DIODES_CHECK) > $(LP_CHECKS_WORK)/diodes/tree.log 2>&1; then \
	    echo "check diodes passed on the tree's database, which has no diodes"; exit 1; \
	fi
	grep "^check diodes: [0-9]* points, [1-9][0-9]* without a diode" $(LP_CHECKS_WORK)/diodes/tree.log

# ============================================================================
# Difference against the ECO chip
# ============================================================================

# rtl/lp/gating.patch is written here, from the ECO chip's RTL to the
# revision's, and committed beside the files it describes.
LP_PATCH = rtl/lp/gating.patch

.PHONY: lp-diff
lp-diff: eco-rtl
	{ echo "Revision 1.1 against the ECO chip's RTL (rtl/ with eco/rx_ais_ones.patch)."; \
	  echo "Written by make lp-diff from build/eco/rtl and rtl/lp; do not edit."; \
	  echo; \
	  for file in rtl/lp/*.v; do \
	      diff -u --label a/$$(basename $$file) --label b/$$(basename $$file) \
	          build/eco/rtl/$$(basename $$file) $$file; \
	      test $$? -le 1 || exit 1; \
	  done; } > $(LP_PATCH).new
	mv $(LP_PATCH).new $(LP_PATCH)
	grep -c '^@@' $(LP_PATCH)
