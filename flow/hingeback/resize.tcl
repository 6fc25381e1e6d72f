# ----------------------------------------------------------------------------
# resize.tcl
# Sign-off RC and test nets ahead of placement repair
# ----------------------------------------------------------------------------

source $::env(COMMON_DIR)/signoff_rc.tcl
source $::env(HINGEBACK_DIR)/test_nets.tcl
