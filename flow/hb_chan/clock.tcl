# ----------------------------------------------------------------------------
# clock.tcl
# Port budgets against the built tree, then repair
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built. The constraints are therefore read
# again here, and timing is repaired after that rather than in the stock
# tree step.
set ::clock_tree_built 1
source flow/common/clock_fanout.tcl

read_sdc $::env(SLICE_SDC)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
