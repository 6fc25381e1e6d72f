# ----------------------------------------------------------------------------
# rules.mk
# Targets shared by both levels
# ----------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: place
place:

# ============================================================================
# Floorplan and scan targets
# ============================================================================

# The checks run on the current release's levels; FLOORPLAN_SLICE and
# FLOORPLAN_TOP name release 1.0's for floorplan-check-1.0. CI places the
# slice but not the top, so there the top's settings are held to the
# targets on its floorplan database (die, keep-out, macros, utilization,
# scan replacement), and make signoff checks the placed top with its
# chains. A missing database fails the check.
FLOORPLAN_CHECK   = openroad -no_init -exit scripts/check_floorplan.tcl
FLOORPLAN_SLICE   = hb_chan_lp
FLOORPLAN_TOP     = hingeback_lp
FLOORPLAN_FAILS   = build/$(FLOORPLAN_SLICE)/floorplan_check_fails

.PHONY: floorplan-check floorplan-check-top floorplan-check-fails floorplan-check-1.0
floorplan-check: $(FLOORPLAN_SLICE)-place $(FLOORPLAN_TOP)-floorplan
	CHECK_CONFIG=flow/$(FLOORPLAN_SLICE)/config.mk CHECK_WORK=build/$(FLOORPLAN_SLICE) CHECK_STAGE=3_place \
	    $(FLOORPLAN_CHECK)
	CHECK_CONFIG=flow/$(FLOORPLAN_TOP)/config.mk CHECK_WORK=build/$(FLOORPLAN_TOP) CHECK_STAGE=2_floorplan \
	    $(FLOORPLAN_CHECK)

floorplan-check-top:
	CHECK_CONFIG=flow/$(FLOORPLAN_TOP)/config.mk CHECK_WORK=build/$(FLOORPLAN_TOP) CHECK_STAGE=3_place \
	    $(FLOORPLAN_CHECK)

floorplan-check-1.0:
	$(MAKE) floorplan-check FLOORPLAN_SLICE=hb_chan FLOORPLAN_TOP=hingeback

# The check must fail on settings that break a target (the case allows
# signals on TopMetal1), on a top database that is missing, and on the
# slice's placed database given as the top's.
floorplan-check-fails: $(FLOORPLAN_SLICE)-place
	mkdir -p $(FLOORPLAN_FAILS)
	@if CHECK_CONFIG=tests/cases/check_floorplan/wrong_top_layer.mk CHECK_WORK=build/$(FLOORPLAN_SLICE) \
	    CHECK_STAGE=3_place $(FLOORPLAN_CHECK) > $(FLOORPLAN_FAILS)/top_layer.log 2>&1; then \
	    echo "floorplan check passed settings with the wrong top layer"; exit 1; \
	fi
	grep "FAIL  MAX_ROUTING_LAYER is TopMetal1" $(FLOORPLAN_FAILS)/top_layer.log
	@if CHECK_CONFIG=flow/$(FLOORPLAN_TOP)/config.mk CHECK_WORK=build/$(FLOORPLAN_TOP) CHECK_STAGE=3_place \
	    CHECK_ODB=$(FLOORPLAN_FAILS)/missing.odb $(FLOORPLAN_CHECK) > $(FLOORPLAN_FAILS)/missing.log 2>&1; then \
	    echo "floorplan check passed the top without a database"; exit 1; \
	fi
	grep "FAIL  hingeback: no placed database" $(FLOORPLAN_FAILS)/missing.log
	@if CHECK_CONFIG=flow/$(FLOORPLAN_TOP)/config.mk CHECK_WORK=build/$(FLOORPLAN_TOP) CHECK_STAGE=3_place \
	    CHECK_ODB=build/$(FLOORPLAN_SLICE)/results/ihp-sg13g2/hb_chan/base/3_place.odb \
	    $(FLOORPLAN_CHECK) > $(FLOORPLAN_FAILS)/wrong_database.log 2>&1; then \
	    echo "floorplan check passed the slice's database as the top's"; exit 1; \
	fi
	grep "FAIL  0 slices placed, 12 expected" $(FLOORPLAN_FAILS)/wrong_database.log

# ============================================================================
# Continuous integration
# ============================================================================

# CI judges the current release, 1.1: the lock, design, bench, coverage and
# mutants at each level (the slice's RTL, then the top's own), the slice's
# placement and its checks, both levels early, the floorplan checks and the
# gating proof, the own runs that catch two of the top's surviving
# mutants, the own runs against release 1.0's defects, and the strict
# antenna check on its two small layouts. ci-1.0 does the
# same for release 1.0, less the last three. The command's two runs and the
# defect runs go on in the background beside the flow, with their own
# cores and folders, and their logs are printed at the end. The flow's own
# make is not safe under make -j, so the parts are started here and not by
# -j. The ECO chip's RTL is written first, as both sides read it.
CI_SLICE_JOBS ?= 5
CI_TOP_JOBS   ?= 8

.PHONY: ci ci-signoff ci-signoff-slice ci-signoff-top ci-equiv ci-flow ci-early ci-1.0 ci-signoff-1.0 ci-flow-1.0 ci-early-1.0
ci:
	mkdir -p build
	status=0; \
	$(MAKE) eco-rtl || exit 1; \
	$(MAKE) ci-signoff-slice > build/ci_signoff_slice.log 2>&1 & slice=$$!; \
	$(MAKE) ci-signoff-top > build/ci_signoff_top.log 2>&1 & top=$$!; \
	$(MAKE) lp-defects DEFECTS_JOBS=2 > build/ci_defects.log 2>&1 & defects=$$!; \
	$(MAKE) ci-flow ci-early floorplan-check floorplan-check-fails ci-equiv lp-survivors antenna-strict-sample || status=1; \
	wait $$slice || status=1; \
	cat build/ci_signoff_slice.log; \
	wait $$top || status=1; \
	cat build/ci_signoff_top.log; \
	wait $$defects || { tail -n 40 build/ci_defects.log; status=1; }; \
	grep -h "passed on\|failed on\|did not fail\|listed miss" build/ci_defects.log; \
	exit $$status

ci-signoff: ci-signoff-slice ci-signoff-top

ci-signoff-slice:
	signoff run signoff/hb_chan_lp.toml --only lock,design,bench,coverage,mutants -j $(CI_SLICE_JOBS) \
	    --out build/signoff/ci_hb_chan_lp

ci-signoff-top:
	signoff run signoff/hingeback_lp.toml --only lock,design,bench,coverage,mutants -j $(CI_TOP_JOBS) \
	    --out build/signoff/ci_hingeback_lp

ci-equiv:
	$(MAKE) lp-equiv
	$(MAKE) lp-equiv-fails

ci-flow: hb_chan_lp-check hb_chan_lp-timing

# The top is judged early on its synthesized netlist, which needs the
# slice's timing views first.
ci-early: hb_chan_lp-early
	$(MAKE) hingeback_lp-slice-views
	$(MAKE) hingeback_lp-synth
	signoff run signoff/hingeback_lp.toml --early build/hingeback_lp/results/ihp-sg13g2/hingeback/base/1_2_yosys.v

ci-1.0: ci-signoff-1.0 ci-flow-1.0 ci-early-1.0 floorplan-check-1.0
	$(MAKE) floorplan-check-fails FLOORPLAN_SLICE=hb_chan FLOORPLAN_TOP=hingeback

ci-signoff-1.0:
	signoff run signoff/hb_chan.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/hingeback.toml --only lock,design,bench,coverage,mutants

ci-flow-1.0: hb_chan-check hb_chan-timing

ci-early-1.0: hb_chan-early
	$(MAKE) hingeback-slice-views
	$(MAKE) hingeback-synth
	signoff run signoff/hingeback.toml --early build/hingeback/results/ihp-sg13g2/hingeback/base/1_2_yosys.v

# ============================================================================
# Sign-off of every level
# ============================================================================

# Release 1.1, the current one: the revision's slice and top from a clean
# checkout to GDS, the command at each level with --record, then the
# project's checks on the revision. The slice's whole run and then its
# release run go on beside the top's flow, which needs only the slice's
# views; their log is build/signoff_hb_chan_lp.log. Each later step runs even when one before
# it failed, and the target fails if any did.
SIGNOFF_SLICE_JOBS ?= 6
SIGNOFF_TOP_JOBS   ?= 12
SIGNOFF_ECO_CORES  ?= 8

.PHONY: signoff signoff-1.0
signoff:
	mkdir -p build
	$(MAKE) hb_chan_lp-views
	status=0; \
	{ $(MAKE) hb_chan_lp-signoff-run SIGNOFF_JOBS=$(SIGNOFF_SLICE_JOBS) && \
	  $(MAKE) hb_chan_lp-release-run SIGNOFF_JOBS=$(SIGNOFF_SLICE_JOBS); } > build/signoff_hb_chan_lp.log 2>&1 & slice=$$!; \
	$(MAKE) hingeback_lp-final || status=1; \
	$(MAKE) floorplan-check-top || status=1; \
	wait $$slice || { echo "hb_chan_lp sign-off failed, see build/signoff_hb_chan_lp.log"; status=1; }; \
	tail -3 build/signoff_hb_chan_lp.log; \
	$(MAKE) hingeback_lp-signoff-run SIGNOFF_JOBS=$(SIGNOFF_TOP_JOBS) || status=1; \
	$(MAKE) -k lp-checks || status=1; \
	exit $$status

# The release bars at both levels, on what make signoff built and recorded.
# The slice's run comes first, since the top's levels check reads it.
.PHONY: signoff-release
signoff-release:
	$(MAKE) hb_chan_lp-release-run SIGNOFF_JOBS=$(SIGNOFF_TOP_JOBS)
	$(MAKE) hingeback_lp-release-run SIGNOFF_JOBS=$(SIGNOFF_TOP_JOBS)

# Release 1.0: every level from a clean checkout to GDS, the command at each
# level with --record, then the project's own checks and the shift through
# every chain, and last the ECO chip from the frozen top's final database
# with its own whole run and the same project checks. The slice's log is
# build/signoff_hb_chan.log.
signoff-1.0:
	mkdir -p build
	$(MAKE) hb_chan-views
	status=0; \
	$(MAKE) hb_chan-signoff-run SIGNOFF_JOBS=$(SIGNOFF_SLICE_JOBS) > build/signoff_hb_chan.log 2>&1 & slice=$$!; \
	$(MAKE) hingeback-final || status=1; \
	wait $$slice || { echo "hb_chan sign-off failed, see build/signoff_hb_chan.log"; status=1; }; \
	tail -3 build/signoff_hb_chan.log; \
	$(MAKE) hingeback-signoff-run SIGNOFF_JOBS=$(SIGNOFF_TOP_JOBS) || status=1; \
	$(MAKE) -k checks hb_chan-scan-flush scan-flush-top || status=1; \
	$(MAKE) hingeback-eco ECO_CORES=$(SIGNOFF_ECO_CORES) || status=1; \
	$(MAKE) hingeback-eco-signoff-run SIGNOFF_JOBS=$(SIGNOFF_TOP_JOBS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status
