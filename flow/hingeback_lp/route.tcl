# ----------------------------------------------------------------------------
# route.tcl
# Release 1.0's steps before global routing, block antennas, tree rules off
# ----------------------------------------------------------------------------

source $::env(HINGEBACK_DIR)/route.tcl

# ============================================================================
# Block antennas
# ============================================================================

# Release 1.0's steps put a diode beside each slice input and each gate
# that a slice drives. Here the slice's pins get its antenna values, so
# that the router's check and repair count the gates and the metal inside
# it. The stage's repair then buffers and moves nets, so the diodes beside
# the blocks' pins are made whole after it (route_antennas.tcl).
source $::env(LP_DIR)/block_diodes.tcl
puts "block antennas: [block_antenna_values $::env(SLICE_ANTENNA)] slice pins with antenna values"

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

# ============================================================================
# Kept add flops
# ============================================================================

# A scan link into a kept add flop can miss hold at the flop's scan input,
# and the stage's hold repair then stops with RSZ-3006, since it cannot
# buffer a pin of a dont_touch cell. As in the shift hold step, the flops'
# flags are lifted for this stage and set again after it
# (route_antennas.tcl), where a kept flop that was resized goes back to
# its own size.
set ::kept_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 0
        lappend ::kept_flops [list $inst [[$inst getMaster] getName]]
    }
}
puts "kept flops: [llength $::kept_flops] open to the stage's repair"
