# ----------------------------------------------------------------------------
# Makefile
# Hingeback-MAP build, checks and sign-off
# ----------------------------------------------------------------------------

# Thread count for every flow run, so results repeat
NUM_CORES ?= 4
export NUM_CORES

.PHONY: all
all: place

# Each level keeps its own rules beside its flow scripts
include flow/common/rules.mk
include $(wildcard flow/hb_chan/rules.mk)
include $(wildcard flow/hingeback/rules.mk)
include flow/common/checks.mk
include flow/common/scan.mk
include flow/common/units.mk
include flow/common/handoff.mk
include flow/common/eco.mk
include flow/common/eco_layout.mk
include flow/hb_chan_lp/rules.mk
include flow/hingeback_lp/rules.mk
include flow/common/lp_checks.mk
include $(wildcard flow/common/lp_equiv.mk)
include flow/common/lp_survivors.mk
include flow/common/lp_defects.mk
include flow/common/power.mk
include flow/common/clock_arrivals.mk
