# ----------------------------------------------------------------------------
# clock.tcl
# Port budgets against the built tree, test feeds, then repair
# ----------------------------------------------------------------------------

# As for release 1.0 (flow/hingeback/clock.tcl), with the clock muxes' test
# inputs fed from the core clock pad and each clock gate moved up the tree
# by its subtree's delay before timing is repaired. Clock buffers are sized
# up where their loads' slew is over the target (clock_drive.tcl), before
# the gates are moved, so that each gate sees its subtree's final delay,
# and again after, for the nets that the gates' pins joined.
set ::clock_tree_built 1
read_sdc $::env(HINGEBACK_SDC)
source $::env(COMMON_DIR)/signoff_rc.tcl

set_propagated_clock [all_clocks]
source $::env(HINGEBACK_DIR)/tree.tcl
source $::env(LP_DIR)/test_feed.tcl
source $::env(LP_DIR)/clock_drive.tcl
source $::env(LP_DIR)/gate_balance.tcl
source $::env(LP_DIR)/clock_drive.tcl

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
