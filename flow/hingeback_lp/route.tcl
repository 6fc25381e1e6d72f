# ----------------------------------------------------------------------------
# route.tcl
# Release 1.0's steps before global routing, tree rules off
# ----------------------------------------------------------------------------

source $::env(HINGEBACK_DIR)/route.tcl

# ============================================================================
# Tree's non-default rules
# ============================================================================

# With the sized tree, the router's antenna repair stopped on a gated
# clock net with GRT-0183 (heap underflow in 3D maze routing). The rules
# that the tree builder puts on its root and trunk nets are taken off,
# so clock nets route at the default width and spacing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "tree rules: $cleared nets back to the default rule"
