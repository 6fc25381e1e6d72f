# ----------------------------------------------------------------------------
# eco_layout.tcl
# Functional patch placed and routed on the frozen top
# ----------------------------------------------------------------------------

# Frozen cells keep their place and are locked around each legalization, so
# only the patch's own cells move. Only nets whose pins changed lose their
# wires and are routed again.
define_corners slow fast
foreach lib $::env(CHECK_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(CHECK_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/signoff_rc.tcl

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {![info exists ::env(ECO_PATCH_ONLY)]} {
    read_spef -corner slow $::env(ECO_SLOW_SPEF)
    read_spef -corner fast $::env(ECO_FAST_SPEF)
}

set_dont_use $::env(DONT_USE_CELLS)
set db    [ord::get_db]
set block [ord::get_db_block]
set fanout_limit 8

set frozen {}
foreach inst [$block getInsts] {
    dict set frozen [$inst getName] [[$inst getMaster] getName]
}

# A net is routed again only if its pins at the end differ from the frozen
# ones. A clock leaf that takes the new flops from the patch and hands them
# on to new leaf buffers therefore keeps its wires.
proc pin_set {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc changed_nets {block frozen_pins} {
    set changed {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $frozen_pins $name] || [dict get $frozen_pins $name] ne [pin_set $net]} {
            dict set changed $name 1
        }
    }
    return $changed
}

set frozen_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set frozen_pins [$net getName] [pin_set $net]
    }
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ============================================================================
# Patch
# ============================================================================

# Names hold escaped brackets, so each line is split on spaces and never
# parsed as a list.
set added   {}
set removed 0
set scan_groups {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
    set words [split $line " "]
    set name [lindex $words 1]
    switch -- [lindex $words 0] {
        net {
            odb::dbNet_create $block $name
        }
        cell {
            set inst [odb::dbInst_create $block [$db findMaster [lindex $words 2]] $name]
            if {$inst eq "NULL"} {
                error "eco_layout: cell $name could not be made"
            }
            lappend added $inst
        }
        connect {
            set iterm [[$block findInst $name] findITerm [lindex $words 2]]
            set net [$block findNet [lindex $words 3]]
            if {$iterm eq "NULL" || $net eq "NULL"} {
                error "eco_layout: $line names a pin or net that is not there"
            }
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
        }
        remove {
            odb::dbInst_destroy [$block findInst $name]
            incr removed
        }
        dropnet {
            set net [$block findNet $name]
            if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
                error "eco_layout: net $name still has pins"
            }
            odb::dbNet_destroy $net
        }
        scan {
            dict lappend scan_groups [lindex $words 2] [$block findInst $name]
        }
        default {
            error "eco_layout: unknown patch line: $line"
        }
    }
}
close $patch
puts "eco_layout: [llength $added] cells added and $removed removed by the patch"

# ============================================================================
# First positions
# ============================================================================

# Each new cell goes to the mean of the cells it is wired to, over twenty
# rounds. Nets of more than 40 pins are left out, so that resets and enables
# do not pull cells across the die. Legalization follows once the buffers
# are in.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set position {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set position $inst [centre $inst]
    }
}
foreach round {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [dict exists $position $neighbour]} {
                    lassign [dict get $position $neighbour] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        if {$count} {
            dict set position $inst [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
        }
    }
}
foreach inst $added {
    if {![dict exists $position $inst]} {
        error "eco_layout: [$inst getName] is wired to nothing placed"
    }
    lassign [dict get $position $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Scan stitching
# ============================================================================

# Each scope's new flops go into the chain just ahead of the nearest frozen
# flop of that scope, taking its scan input and enable. Synchronizer flops
# and a flop whose scan input comes from one are passed over, so that every
# first stage still feeds its second stage alone.
proc stitch_reference {block scope flops} {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        lassign [centre $flop] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $flops]}]
    set y [expr {$sum_y / [llength $flops]}]
    set best ""
    set best_distance Inf
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first "$scope." $name] != 0 || [string match *sync* $name] || [lsearch -exact $flops $inst] >= 0} {
            continue
        }
        set scan_in [$inst findITerm SCD]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            continue
        }
        set before ""
        foreach iterm [[$scan_in getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set before [[$iterm getInst] getName]
            }
        }
        if {[string match *sync* $before]} {
            continue
        }
        lassign [centre $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

set stitched 0
foreach {scope flops} $scan_groups {
    set reference [stitch_reference $block $scope $flops]
    if {$reference eq ""} {
        error "eco_layout: no frozen flop in $scope to stitch beside"
    }
    set flops [lsort -command {apply {{a b} {
        expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
    }}} $flops]
    set scan_in  [[$reference findITerm SCD] getNet]
    set enable   [[$reference findITerm SCE] getNet]
    foreach flop $flops {
        [$flop findITerm SCE] connect $enable
        [$flop findITerm SCD] connect $scan_in
        set scan_in [[$flop findITerm Q] getNet]
    }
    [$reference findITerm SCD] disconnect
    [$reference findITerm SCD] connect $scan_in
    incr stitched [llength $flops]
    puts "scan: [llength $flops] flops of $scope ahead of [$reference getName]"
}

# The patched and stitched netlist, before legalization, for sign-off's
# equivalence check against the new netlist (ECO_PATCH_ONLY set). Unstitched
# scan flops would leave their enables floating.
if {[info exists ::env(ECO_PATCH_ONLY)]} {
    write_db $::env(ECO_PATCH_ONLY)
    exit
}

# ============================================================================
# Clock leaves
# ============================================================================

# A leaf of the frozen tree already drives its limit of flops, so the new
# flops on it get leaf buffers of their own, hung on the nearest net of the
# same tree that drives leaf buffers and has room. The new buffer then sits
# at the depth of the frozen leaves.
proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc tree_root {net} {
    while {[set driver [driver_of $net]] ne "NULL"} {
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [[$driver getInst] getName]
        }
        set net [$input getNet]
    }
    return [$net getName]
}

proc chunks {items size} {
    set result {}
    for {set index 0} {$index < [llength $items]} {incr index $size} {
        lappend result [lrange $items $index [expr {$index + $size - 1}]]
    }
    return $result
}

proc by_x {iterms} {
    return [lsort -command {apply {{a b} {
        expr {[lindex [centre [$a getInst]] 0] - [lindex [centre [$b getInst]] 0]}
    }}} $iterms]
}

proc average {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set new_flops {}
foreach inst $added {
    if {[$inst findITerm CLK] ne "NULL"} {
        lappend new_flops $inst
    }
}

set leaf_parents {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            set parent [[[$driver getInst] findITerm A] getNet]
            dict set leaf_parents $parent [[$driver getInst] getMaster]
            break
        }
    }
}

set clock_buffers 0
set leaves {}
foreach flop $new_flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] [$flop findITerm CLK]
}
foreach {leaf pins} $leaves {
    if {[loads $leaf] <= $fanout_limit} {
        continue
    }
    set root [tree_root $leaf]
    foreach group [chunks [by_x $pins] $fanout_limit] {
        lassign [average $group] x y
        set best ""
        set best_distance Inf
        foreach {parent master} $leaf_parents {
            if {[loads $parent] >= $fanout_limit || [tree_root $parent] ne $root} {
                continue
            }
            lassign [average [list [driver_of $parent]]] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $parent
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "eco_layout: no net of the $root tree has room for a leaf buffer"
        }
        set name eco_clkbuf_[incr clock_buffers]
        set buffer [odb::dbInst_create $block [dict get $leaf_parents $best] $name]
        set net [odb::dbNet_create $block eco_clknet_$clock_buffers]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm X] connect $net
        foreach pin $group {
            $pin disconnect
            $pin connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend added $buffer
    }
}
puts "clock: $clock_buffers leaf buffers for [llength $new_flops] new flops"

# ============================================================================
# New loads on frozen nets
# ============================================================================

# Every frozen net that gains loads from the patch hands them to buffers of
# its own beside the net's driver, so that the frozen paths see one short
# extra pin and the new loads' wire is the buffers' to drive. Where the
# buffers' pins would take the net over the fanout limit (or over its own
# count, if the frozen net was over the limit already), the frozen loads
# nearest the new ones join them, as few as the limit needs.
proc driver_location {net} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
        if {$found} {
            return [list $x $y]
        }
        return [centre [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return ""
}

set fanout_buffers 0
set frozen_moved 0
foreach name [dict keys [changed_nets $block $frozen_pins]] {
    set net [$block findNet $name]
    if {[$net getSigType] ne "SIGNAL" || ![dict exists $frozen_pins $name]} {
        continue
    }
    set new_pins {}
    set old_pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            continue
        }
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[lsearch -exact [dict get $frozen_pins $name] $pin] >= 0} {
            lappend old_pins $iterm
        } else {
            lappend new_pins $iterm
        }
    }
    if {![llength $new_pins]} {
        continue
    }
    set limit [expr {max($fanout_limit, [llength $old_pins])}]
    set total [expr {[llength $new_pins] + [llength $old_pins]}]
    set count [llength $new_pins]
    while {$total - $count + ($count + $fanout_limit - 1) / $fanout_limit > $limit} {
        incr count
    }
    set order [by_x $new_pins]
    if {$count > [llength $order]} {
        lassign [average $order] x y
        set old_pins [lsort -command [list apply {{x y a b} {
            lassign [centre [$a getInst]] ax ay
            lassign [centre [$b getInst]] bx by
            expr {(abs($ax - $x) + abs($ay - $y)) - (abs($bx - $x) + abs($by - $y))}
        }} $x $y] $old_pins]
        incr frozen_moved [expr {$count - [llength $order]}]
        lappend order {*}[lrange $old_pins 0 [expr {$count - [llength $order] - 1}]]
    }
    set location [driver_location $net]
    foreach group [chunks [lrange $order 0 [expr {$count - 1}]] $fanout_limit] {
        set buffer_name eco_fanout_[incr fanout_buffers]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $buffer_name]
        set output [odb::dbNet_create $block ${buffer_name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        foreach pin $group {
            $pin disconnect
            $pin connect $output
        }
        if {$location eq ""} {
            lassign [average $group] x y
        } else {
            lassign $location x y
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend added $buffer
    }
}
puts "fanout: $fanout_buffers buffers for new loads of frozen nets, $frozen_moved frozen loads moved behind them"

# ============================================================================
# Legalization
# ============================================================================

proc legalize {block frozen} {
    foreach inst [$block getInsts] {
        if {[dict exists $frozen [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $frozen [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
}

legalize $block $frozen
check_placement -verbose

set touched [changed_nets $block $frozen_pins]

# ============================================================================
# Slew, load and setup of the new logic
# ============================================================================

# The new gates are small and some of their nets cross a store, so they are
# repaired as the flow repairs after placement. Frozen nets, and frozen
# cells other than loads of new nets, are marked dont_touch for it, because
# the resizer stops (RSZ-3006) at a marked load pin. Marks that the frozen
# top set itself (the add chains) stay. A frozen load that the repairs
# resize anyway is put back to its own master. The repairs read placement
# estimates, because repair_design falls back to wire load models on
# extracted nets.
set marked {}
foreach net [$block getNets] {
    if {[dict exists $frozen_pins [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend marked $net
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $frozen [$inst getName]] || [$inst isDoNotTouch]} {
        continue
    }
    set free 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $frozen_pins [[$iterm getNet] getName]]} {
            set free 1
        }
    }
    if {!$free} {
        $inst setDoNotTouch 1
        lappend marked $inst
    }
}

# The outputs' budgets are frozen paths that the repairs may not touch, and
# their misses on placement estimates would only take the repair's effort,
# so they are left out while it runs.
# The new nets run between the stores' read registers and the slices'
# inputs through a routed die, and their routes hold two to four times the
# capacitance that the placement estimate gives them (0.163 pF for 178 um
# behind a nand3_1 in run 046). The estimate's wire capacitance is scaled
# by ECO_WIRE_FACTOR for these repairs, and no new net is left longer than
# ECO_MAX_WIRE without a buffer.
foreach call $::signoff_rc_calls {
    lassign $call command arguments
    if {[string match *set_wire_rc $command] && [lsearch -exact $arguments -signal] >= 0} {
        set index [lsearch -exact $arguments -capacitance]
        set value [lindex $arguments [expr {$index + 1}]]
        lset arguments [expr {$index + 1}] [expr {$value * 1.12 * $::env(ECO_WIRE_FACTOR)}]
        set_wire_rc {*}$arguments -corner slow
    }
}
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 25 -max_wire_length $::env(ECO_MAX_WIRE)
set_false_path -to [all_outputs]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -repair_tns 100
unset_path_exceptions -to [all_outputs]

foreach object $marked {
    $object setDoNotTouch 0
}
foreach {name master} $frozen {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
        $inst swapMaster [$db findMaster $master]
        puts "eco_layout: $name put back to $master"
    }
}
set known {}
foreach inst $added {
    dict set known [$inst getName] 1
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen $name] && ![dict exists $known $name]} {
        lappend added $inst
    }
}
legalize $block $frozen
set touched [changed_nets $block $frozen_pins]

# ============================================================================
# Hold on the new logic
# ============================================================================

# Only endpoints on new cells or on pins that the patch moved are mended,
# with a delay cell in front of the pin as in the final timing repair.
proc new_endpoint {pin frozen touched} {
    if {[string first / [get_full_name $pin]] < 0} {
        return 0
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![dict exists $frozen [$inst getName]]} {
        return 1
    }
    set net [get_nets -of_objects $pin]
    return [expr {$net ne "" && [dict exists $touched [[sta::sta_to_db_net $net] getName]]}]
}

set steps {sg13g2_dlygate4sd3_1 0.26 sg13g2_dlygate4sd1_1 0.11 sg13g2_buf_1 0.05}
set inserted 0
foreach round {1 2 3} {
    set left [find_timing_paths -path_delay min -corner fast -slack_max $::env(ECO_HOLD_MARGIN) \
        -group_path_count 2000 -endpoint_path_count 1]
    set count 0
    foreach path $left {
        set pin [get_property $path endpoint]
        if {![new_endpoint $pin $frozen $touched]} {
            continue
        }
        set need [expr {$::env(ECO_HOLD_MARGIN) - [get_property $path slack]}]
        set cell sg13g2_buf_1
        foreach {candidate time} $steps {
            if {$time <= $need + 0.02} {
                set cell $candidate
                break
            }
        }
        set name "eco_hold_[incr inserted]"
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
            -buffer_name $name -net_name "${name}_net"
        lappend added [$block findInst $name]
        incr count
    }
    puts "hold delay round $round: $count cells"
    if {!$count} break
}
if {$inserted} {
    legalize $block $frozen
}

# ============================================================================
# Slack of the new logic
# ============================================================================

# The worst setup and hold slack at endpoints on new cells or on pins that
# the patch moved, on the parasitics loaded at the time. The flow's
# extraction of the result, one corner to a session, is the measure.
proc report_new_slack {frozen touched} {
    foreach {delay corner} {max slow min fast} {
        set worst ""
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 5000 -endpoint_path_count 1] {
            set endpoint [get_property $path endpoint]
            if {[new_endpoint $endpoint $frozen $touched] && ($worst eq "" || [get_property $path slack] < [lindex $worst 0])} {
                set worst [list [get_property $path slack] [get_full_name $endpoint]]
            }
        }
        if {$worst ne ""} {
            puts [format "new logic, %s %s: %.3f ns at %s" $corner \
                [expr {$delay eq "max" ? "setup" : "hold"}] {*}$worst]
        }
    }
}

# A trial (ECO_TRIAL set) stops here, so that the placement can be judged
# on estimates before anything is routed.
if {[info exists ::env(ECO_TRIAL)]} {
    estimate_parasitics -placement
    report_new_slack $frozen $touched
    report_worst_slack -max -digits 3
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
    write_db $::env(ECO_OUT)
    exit
}

# ============================================================================
# Wires of the touched nets
# ============================================================================

set rerouted 0
foreach name [dict keys [changed_nets $block $frozen_pins]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}

set resized 0
foreach {name master} $frozen {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
puts "eco_layout: [llength $added] cells added, $removed removed, $resized resized, $stitched flops stitched, $rerouted nets routed again"

global_route -end_incremental

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

detailed_route -output_drc $::env(ECO_DRC) -verbose 1

# ============================================================================
# Antennas
# ============================================================================

# The diodes need free sites, so the fill comes out for each round and
# every other cell is locked while they are placed.
set round 0
while {[check_antennas] && [incr round] <= 3} {
    remove_fillers
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    repair_antennas
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $::env(ECO_DRC) -verbose 1
}
set antenna_nets [check_antennas]
if {$antenna_nets} {
    error "eco_layout: $antenna_nets nets still break the antenna rule after $round rounds"
}

# ============================================================================
# Slack of the new logic
# ============================================================================

report_new_slack $frozen $touched
write_db $::env(ECO_OUT)
