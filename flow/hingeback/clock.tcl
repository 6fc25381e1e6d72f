# ----------------------------------------------------------------------------
# clock.tcl
# Port budgets against the built tree, then repair
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, so the constraints are read again
# here and timing is repaired after that rather than in the stock tree step.
set ::clock_tree_built 1
read_sdc $::env(HINGEBACK_SDC)
source $::env(COMMON_DIR)/signoff_rc.tcl

# Clocks created again by the SDC are ideal until they are propagated anew.
set_propagated_clock [all_clocks]
source $::env(HINGEBACK_DIR)/tree.tcl

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
