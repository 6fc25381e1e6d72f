# ----------------------------------------------------------------------------
# clock_balance.tcl
# Early clock branches delayed into the skew window on the routed revision
# ----------------------------------------------------------------------------

# The skew budget of 0.5 ns on core_clk and drop_clk counts the top's
# registers, its SRAM clock pins and the slices' registers, each slice
# through its view's clock tree path (least and greatest). Gate, SRAM and
# slice pins are hung on the register tree after the tree builder has
# balanced it, and the gate trees are short, so the routed tree spreads by
# about 1 ns (make clock-arrivals, run 073). This stage reads every sink's
# late arrival at the slow corner without derates, on sign-off's slow
# extraction of its input database (FINAL_SLOW_SPEF), and delays the early branches into a
# window of CLOCK_BALANCE_WINDOW under the latest sink.
#
# A delay goes as high in the tree as it can: on a tree net whose own
# sinks are all early, each of whose child branches holds an early sink,
# and whose sinks below can all take the same delay within their room, the
# net's driver is moved onto a new net that feeds delay cells and a buffer
# of the driver's size, which drives the old net. A clock gate keeps its
# net and load instead, and the chain goes in front of its clock pin.
# Otherwise the walk goes down to the net's child nets, and a leaf's early
# pins move together, or one by one, to a new buffer behind delay cells. A
# sink takes no more delay than the window allows above it, nor more than
# the setup slack of the paths that it launches, less
# CLOCK_BALANCE_MARGIN; the paths that it captures gain. The add output
# registers and the add_clk pad are delayed together by copies of one
# chain, and by nothing above them. The hold that the delays cost is
# repaired at data pins in the next stages (timing_skew.tcl, in shift and
# then in func).
#
# Delays are estimated from the design's own cells before any edit: the
# timer is not asked again once a clock net under extracted parasitics has
# been split (see timing_skew.tcl). The estimates miss by up to 0.09 ns
# (run 077), so the make rules run the stage three times, each later pass
# on sign-off's extraction of the one before's database, with the cell
# names of CLOCK_BALANCE_PREFIX. The levels report on the final extraction
# is the measure.
foreach lib $::env(CHECK_SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/signoff_rc.tcl

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SLOW_SPEF)

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set window $::env(CLOCK_BALANCE_WINDOW)
# Name prefix of the new cells and nets, one for each pass
set prefix clock_balance
if {[info exists ::env(CLOCK_BALANCE_PREFIX)]} {
    set prefix $::env(CLOCK_BALANCE_PREFIX)
}
set margin $::env(CLOCK_BALANCE_MARGIN)
# Greatest half perimeter of a group of pins moved behind one chain (um)
set span 150
if {[info exists ::env(CLOCK_BALANCE_SPAN)]} {
    set span $::env(CLOCK_BALANCE_SPAN)
}
set span_dbu [expr {round($span * $dbu)}]
set clocks {core_clk drop_clk}

proc value {pin property} {
    set result [get_property $pin $property]
    if {![string is double -strict $result]} {
        return ""
    }
    return $result
}

# ============================================================================
# Slice insertion from its view
# ============================================================================

# First rise value of the core_clk pin's min and max clock tree path
set insertion [dict create]
set slice_lib [lsearch -inline -glob $::env(CHECK_SLOW_LIBS) */hb_chan_*.lib]
if {$slice_lib eq ""} {
    error "clock balance: no slice view among CHECK_SLOW_LIBS"
}
set handle [open $slice_lib]
set port ""
set type ""
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> port]} {
        set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*"?(max|min)_clock_tree_path} $line -> bound]} {
        set type $bound
    } elseif {[regexp {^\s*timing_type} $line]} {
        set type ""
    } elseif {$type ne "" && [regexp {^\s*cell_rise} $line]} {
        set type ${type}_rise
    } elseif {[string match *_rise $type] && [regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> value]} {
        dict set insertion $port [string range $type 0 2] $value
        set type ""
    }
}
close $handle
if {![dict exists $insertion core_clk min] || ![dict exists $insertion core_clk max]} {
    error "clock balance: $slice_lib gives no clock tree path for core_clk"
}
set slice_min [dict get $insertion core_clk min]
set slice_max [dict get $insertion core_clk max]
puts [format "clock balance: slice insertion %.3f to %.3f ns" $slice_min $slice_max]

# ============================================================================
# Sinks without derates
# ============================================================================

unset_timing_derate

# sink iterm id -> clock, low and high end of its arrival, iterm
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_slgcp_* [$master getName]] || [string match sg13g2_lgcp_* [$master getName]]} {
        continue
    }
    set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    foreach clock $clocks {
        if {$clock ni $pin_clocks} {
            continue
        }
        set late [value $pin arrival_max_rise]
        if {$late eq ""} {
            error "clock balance: [get_full_name $pin] has no arrival on $clock"
        }
        if {[$master getName] eq "hb_chan"} {
            dict set sinks [$iterm getId] [list $clock [expr {$late + $slice_min}] [expr {$late + $slice_max}] $iterm]
        } else {
            dict set sinks [$iterm getId] [list $clock $late $late $iterm]
        }
    }
}

# Delay of a master into a small load: the median over its instances that
# drive one pin within 15 um, rise to rise
proc small_delay {master_name} {
    set block [ord::get_db_block]
    set samples {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] != 2} {
            continue
        }
        # Only a load within 15 um, as in a chain
        set near 1
        lassign [$output getAvgXY] found ox oy
        foreach load [[$output getNet] getITerms] {
            lassign [$load getAvgXY] found lx ly
            if {abs($lx - $ox) + abs($ly - $oy) > 15 * [$block getDbUnitsPerMicron]} {
                set near 0
            }
        }
        if {!$near} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set in_pin  [get_pins [$inst getName]/[[$input getMTerm] getName]]
                set out_pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
                set a [value $in_pin arrival_max_rise]
                set b [value $out_pin arrival_max_rise]
                if {$a ne "" && $b ne "" && $b > $a} {
                    lappend samples [expr {$b - $a}]
                }
                break
            }
        }
        if {[llength $samples] >= 200} {
            break
        }
    }
    if {![llength $samples]} {
        return ""
    }
    set samples [lsort -real $samples]
    return [lindex $samples [expr {[llength $samples] / 2}]]
}

set chain_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1}
set small [dict create]
set measured {}
foreach master [concat $chain_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}] {
    set delay [small_delay $master]
    if {$delay eq "" && $master eq "sg13g2_buf_16"} {
        # No such instance drives one pin: the driver's delay is then
        # read as sg13g2_buf_8's, the next size down.
        continue
    }
    if {$delay eq "" && $master eq "sg13g2_buf_4" && [dict exists $small sg13g2_buf_2]} {
        # Without a sample it takes sg13g2_buf_2's delay, which read 0.125
        # against its 0.129 ns on run 084's database.
        set delay [dict get $small sg13g2_buf_2]
        puts "clock balance: no instance of $master drives one pin, so sg13g2_buf_2's delay stands in"
    }
    if {$delay eq "" && $master in $chain_cells} {
        # A chain cell whose delay cannot be read is left out of the chains
        puts "clock balance: no instance of $master drives one pin, so chains leave it out"
        continue
    }
    if {$delay eq ""} {
        error "clock balance: no instance of $master drives one pin, so its delay is unknown"
    }
    if {$master in $chain_cells} {
        lappend measured $master
    }
    dict set small $master $delay
    puts [format "clock balance: %-22s %.3f ns into one pin" $master $delay]
}
if {[llength $measured] < 2} {
    error "clock balance: only [llength $measured] chain cells have a known delay"
}
set chain_cells $measured

# Chains of up to three cells and their delays, shortest first
set chains [list [list {} 0.0]]
foreach a $chain_cells {
    lappend chains [list [list $a] [dict get $small $a]]
    foreach b $chain_cells {
        lappend chains [list [list $a $b] [expr {[dict get $small $a] + [dict get $small $b]}]]
        foreach c $chain_cells {
            lappend chains [list [list $a $b $c] \
                [expr {[dict get $small $a] + [dict get $small $b] + [dict get $small $c]}]]
        }
    }
}
set chains [lsort -real -index 1 $chains]

# ============================================================================
# Window and room of each sink
# ============================================================================

foreach clock $clocks {
    set high($clock) -1e9
    set low($clock) 1e9
}
dict for {id sink} $sinks {
    lassign $sink clock early late
    set high($clock) [expr {max($high($clock), $late)}]
    set low($clock) [expr {min($low($clock), $early)}]
}
foreach clock $clocks {
    set floor($clock) [expr {$high($clock) - $window}]
    puts [format "clock balance: %s before %.3f to %.3f ns, %.3f; window from %.3f" \
        $clock $low($clock) $high($clock) [expr {$high($clock) - $low($clock)}] $floor($clock)]
}

# The setup slack of what a sink launches, with the constraints' derates
# set again from the constraints' own lines
set handle [open $::env(CHECK_SDC)]
set derates 0
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
        eval $line
        incr derates
    }
}
close $handle
if {!$derates} {
    error "clock balance: $::env(CHECK_SDC) sets no timing derate"
}
proc launch_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
            continue
        }
        set slack [value $pin slack_max]
        if {$slack ne ""} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# The add output registers launch the add bus, whose window is timed
# against add_clk, which leaves from a drop_clk tree net through its pad.
# A register is found from its pad back through the delay chain's cells.
# These registers and the add_clk pad are delayed together, by the same
# chain, so the bus keeps its place against add_clk; the registers' room is
# then the setup slack of the paths that they launch inside the chip.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}
set add_regs [dict create]
set add_clk_iterm "NULL"
foreach inst [$block getInsts] {
    if {![string match u_pad_add_* [$inst getName]]} {
        continue
    }
    set c2p [$inst findITerm c2p]
    if {$c2p eq "NULL" || [$c2p getNet] eq "NULL"} {
        error "clock balance: pad [$inst getName] has no c2p net"
    }
    if {[$inst getName] eq "u_pad_add_clk"} {
        set add_clk_iterm $c2p
        continue
    }
    set net [$c2p getNet]
    set found ""
    for {set step 0} {$step < 20} {incr step} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        if {[$cell findITerm CLK] ne "NULL"} {
            set found $cell
            break
        }
        set input [$cell findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    if {$found eq ""} {
        error "clock balance: no register found behind pad [$inst getName]"
    }
    dict set add_regs [$found getName] 1
}
if {$add_clk_iterm eq "NULL" || [dict size $add_regs] != 10} {
    error "clock balance: expected the add_clk pad and 10 add output registers, found [dict size $add_regs]"
}
puts "clock balance: add output registers [lsort [dict keys $add_regs]]"

# Setup slack of what a register launches to other registers and gates,
# output ports left out
proc internal_slack {inst} {
    set worst 1e9
    set clock_pin [get_pins [$inst getName]/CLK]
    foreach path [find_timing_paths -from $clock_pin -path_delay max \
            -group_path_count 50 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end [get_full_name [get_property $path endpoint]]
        if {[string first / $end] < 0} {
            continue
        }
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# need: least delay that brings the sink into the window; room: most delay
# that keeps it under the latest sink and its launched paths in time
set need [dict create]
set room [dict create]
set launch_cache [dict create]
dict for {id sink} $sinks {
    lassign $sink clock early late iterm
    dict set need $id [expr {max(0.0, $floor($clock) - $early)}]
    set inst [$iterm getInst]
    if {![dict exists $launch_cache [$inst getName]]} {
        if {[dict exists $add_regs [$inst getName]]} {
            dict set launch_cache [$inst getName] [internal_slack $inst]
        } else {
            dict set launch_cache [$inst getName] [launch_slack $inst]
        }
    }
    set launch [dict get $launch_cache [$inst getName]]
    dict set room $id [expr {min($high($clock) - $late, $launch - $margin)}]
}

# A sink that cannot take its need, because the paths that it launches
# have no room, sets the floor of its clock's window: delaying the others
# below it would buy nothing. On drop_clk these are the add output
# registers, whose clock sets the add bus window against add_clk.
set add_ids {}
dict for {id sink} $sinks {
    if {[dict exists $add_regs [[[lindex $sink 3] getInst] getName]]} {
        lappend add_ids $id
    }
}
foreach clock $clocks {
    set stuck($clock) {}
}
dict for {id sink} $sinks {
    lassign $sink clock early late iterm
    if {$id in $add_ids} {
        continue
    }
    if {[dict get $need $id] > [dict get $room $id]} {
        lappend stuck($clock) [list $early [[$iterm getInst] getName]]
    }
}
foreach clock $clocks {
    if {![llength $stuck($clock)]} {
        continue
    }
    lassign [lindex [lsort -real -index 0 $stuck($clock)] 0] lowest name
    puts [format "clock balance: %s window lowered from %.3f to %.3f ns by %d sinks without room, the earliest %s" \
        $clock $floor($clock) [expr {min($floor($clock), $lowest)}] [llength $stuck($clock)] $name]
    set floor($clock) [expr {min($floor($clock), $lowest)}]
}
dict for {id sink} $sinks {
    lassign $sink clock early
    dict set need $id [expr {max(0.0, $floor($clock) - $early)}]
}

# The chain whose delay, with the buffer's own, comes nearest the middle of
# what the sinks allow, or none
proc pick_chain {base need room} {
    global chains small
    if {$need > $room} {
        return ""
    }
    set goal [expr {$need + min(0.10, ($room - $need) / 2.0)}]
    set best ""
    set best_cost 1e9
    foreach chain $chains {
        lassign $chain cells delay
        set total [expr {$delay + $base}]
        if {$total < $need || $total > $room} {
            continue
        }
        set cost [expr {abs($total - $goal)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $cells $total]
        }
    }
    return $best
}

# The add output registers and the add_clk pad: one chain for all, of the
# registers' greatest need within their least room. Each register gets its
# own copy beside it and the pad one beside its pin, each ending in the
# same buffer, so that all move by the same delay. The registers are then
# out of the rest of the plan.
set plan {}
set add_need 0.0
set add_room 1e9
foreach id $add_ids {
    set add_need [expr {max($add_need, [dict get $need $id])}]
    set add_room [expr {min($add_room, [dict get $room $id])}]
}
set add_buffer sg13g2_buf_4
if {$add_need > 0.0} {
    set chain [pick_chain [dict get $small $add_buffer] $add_need $add_room]
    if {$chain eq ""} {
        puts [format "clock balance: add output registers left, need %.3f, room %.3f" $add_need $add_room]
    } else {
        lassign $chain cells total
        foreach id $add_ids {
            set iterm [lindex [dict get $sinks $id] 3]
            lappend plan [list iterm [$iterm getNet] [list $iterm] $add_buffer $cells $total [list $id] {}]
        }
        lappend plan [list iterm [$add_clk_iterm getNet] [list $add_clk_iterm] $add_buffer $cells $total {} {}]
        puts [format "clock balance: add output registers and add_clk pad +%.3f (%s), need %.3f, room %.3f" \
            $total [join $cells] $add_need $add_room]
    }
    foreach id $add_ids {
        dict set need $id 0.0
    }
}

# ============================================================================
# Tree
# ============================================================================

# A tree net is driven by a buffer, an inverter, a delay cell or a clock
# gate; its children are the tree nets whose drivers it feeds, and its
# sinks the sink pins on it.
proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^sg13g2_(buf_|inv_|dlygate|slgcp_)} $master]} {
                return $iterm
            }
            return "NULL"
        }
    }
    return "NULL"
}

set net_sinks [dict create]
set net_children [dict create]
set net_parent [dict create]
set seen [dict create]
dict for {id sink} $sinks {
    set iterm [lindex $sink 3]
    set net [$iterm getNet]
    dict lappend net_sinks [$net getName] $id
    # Up the tree
    while {![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] $net
        set driver [tree_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input "NULL"
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"
                    && [[$candidate getNet] getSigType] eq "CLOCK"} {
                set input $candidate
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set parent [$input getNet]
        dict lappend net_children [$parent getName] [$net getName]
        dict set net_parent [$net getName] [$parent getName]
        set net $parent
    }
}
set roots {}
dict for {name net} $seen {
    if {![dict exists $net_parent $name]} {
        lappend roots $name
    }
}

# The add output registers take the add chain alone, and the add_clk
# pad's branch takes no delay above it, so that no delay higher in the
# tree moves one of them without the other (run 077 delayed both twice,
# once by the add chain and once by a branch above).
set blocked [dict create]
foreach id $add_ids {
    dict set room $id 0.0
}
set name [[$add_clk_iterm getNet] getName]
while {1} {
    dict set blocked $name 1
    if {![dict exists $net_parent $name]} {
        break
    }
    set name [dict get $net_parent $name]
}

# Greatest need and least room over every sink below a net
set below_need [dict create]
set below_room [dict create]
proc summarize {name} {
    global below_need below_room net_sinks net_children need room blocked
    if {[dict exists $below_need $name]} {
        return
    }
    set worst_need 0.0
    set worst_room 1e9
    if {[dict exists $net_sinks $name]} {
        foreach id [dict get $net_sinks $name] {
            set worst_need [expr {max($worst_need, [dict get $need $id])}]
            set worst_room [expr {min($worst_room, [dict get $room $id])}]
        }
    }
    if {[dict exists $net_children $name]} {
        foreach child [lsort -unique [dict get $net_children $name]] {
            summarize $child
            set worst_need [expr {max($worst_need, [dict get $below_need $child])}]
            set worst_room [expr {min($worst_room, [dict get $below_room $child])}]
        }
    }
    if {[dict exists $blocked $name]} {
        set worst_room 0.0
    }
    dict set below_need $name $worst_need
    dict set below_room $name $worst_room
}
foreach name $roots {
    summarize $name
}

# ============================================================================
# Plan
# ============================================================================

# The buffer that takes over the old net is the driver's own master, or
# for an inverter or a gate a buffer of about its strength, so that the
# old net's delay stays as it was. The chain's delay is then the driver's
# delay into one pin and the delay cells'.
proc buffer_for {master} {
    if {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
        return $master
    }
    if {[regexp {^sg13g2_inv_([0-9]+)$} $master -> size]} {
        set size [expr {$size >= 16 ? 16 : $size >= 8 ? 8 : $size >= 4 ? 4 : 2}]
        return sg13g2_buf_$size
    }
    return sg13g2_buf_4
}

set left {}
proc visit {name} {
    global below_need below_room net_sinks net_children seen plan left need room small sinks
    if {[dict get $below_need $name] <= 0.0} {
        return
    }
    set net [dict get $seen $name]
    set driver [tree_driver $net]
    if {$driver ne "NULL"} {
        # Every sink below early and able to take one delay
        set all_early 1
        if {[dict exists $net_sinks $name]} {
            foreach id [dict get $net_sinks $name] {
                if {[dict get $need $id] <= 0.0} {
                    set all_early 0
                }
            }
        }
        if {$all_early && [dict exists $net_children $name]} {
            foreach child [lsort -unique [dict get $net_children $name]] {
                if {[dict get $below_need $child] <= 0.0} {
                    set all_early 0
                }
            }
        }
        set driver_master [[[$driver getInst] getMaster] getName]
        if {$all_early && [string match sg13g2_slgcp_* $driver_master]} {
            # A clock gate keeps its output net and load, so that its own
            # delay stays as it was: the chain goes in front of its clock
            # pin. Moving the gate onto a new net of one pin made it
            # faster by more than the chain (run 075).
            set gate_inst [$driver getInst]
            set clock_iterm [$gate_inst findITerm CLK]
            set chain [pick_chain [dict get $small sg13g2_buf_2] [dict get $below_need $name] [dict get $below_room $name]]
            if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL" && $chain ne ""} {
                lassign $chain cells total
                lappend plan [list iterm [$clock_iterm getNet] [list $clock_iterm] sg13g2_buf_2 $cells $total {} $name]
                return
            }
        } elseif {$all_early} {
            set buffer [buffer_for $driver_master]
            set first sg13g2_buf_8
            foreach candidate [list $driver_master $buffer] {
                if {[dict exists $small $candidate]} {
                    set first $candidate
                    break
                }
            }
            set chain [pick_chain [dict get $small $first] [dict get $below_need $name] [dict get $below_room $name]]
            if {$chain ne ""} {
                lappend plan [list net $name {} $buffer {*}$chain]
                return
            }
        }
    }
    if {[dict exists $net_children $name]} {
        foreach child [lsort -unique [dict get $net_children $name]] {
            visit $child
        }
    }
    if {![dict exists $net_sinks $name]} {
        return
    }
    # Early pins on this net, in groups that lie close together: each
    # group goes behind a chain of its own, placed at its centre. A group
    # spans at most CLOCK_BALANCE_SPAN um (half perimeter) and 8 pins, and
    # a slice's clock pin is a group of its own. One buffer at the centre
    # of pins 0.5 to 2 mm apart gave slices 0.29 ns and registers 0.18 ns
    # of clock slew at the typical corner (run 084), and made the slices
    # late.
    set early {}
    foreach id [dict get $net_sinks $name] {
        if {[dict get $need $id] > 0.0} {
            lappend early $id
        }
    }
    if {![llength $early]} {
        return
    }
    foreach group [sink_groups $early] {
        plan_group $name $driver $group
    }
}

# Groups of the given sinks by place, in a fixed order: a pin joins the
# first group whose box it keeps within the span and whose count stays
# at 8 or less; a slice's pin stays alone.
proc sink_groups {ids} {
    global sinks span_dbu
    set groups {}
    set boxes {}
    foreach id $ids {
        set iterm [lindex [dict get $sinks $id] 3]
        lassign [$iterm getAvgXY] found x y
        set slice [expr {[[[$iterm getInst] getMaster] getName] eq "hb_chan"}]
        set joined 0
        if {!$slice} {
            for {set i 0} {$i < [llength $groups]} {incr i} {
                lassign [lindex $boxes $i] kind x0 y0 x1 y1
                if {$kind ne "cells" || [llength [lindex $groups $i]] >= 8} {
                    continue
                }
                set nx0 [expr {min($x0, $x)}]
                set ny0 [expr {min($y0, $y)}]
                set nx1 [expr {max($x1, $x)}]
                set ny1 [expr {max($y1, $y)}]
                if {($nx1 - $nx0) + ($ny1 - $ny0) <= $span_dbu} {
                    lset groups $i [concat [lindex $groups $i] [list $id]]
                    lset boxes $i [list cells $nx0 $ny0 $nx1 $ny1]
                    set joined 1
                    break
                }
            }
        }
        if {!$joined} {
            lappend groups [list $id]
            lappend boxes [list [expr {$slice ? "slice" : "cells"}] $x $y $x $y]
        }
    }
    return $groups
}

# One group of early pins on tree net 'name': together behind one chain,
# or one by one
proc plan_group {name driver early} {
    global need room small sinks plan left
    set group_need 0.0
    set group_room 1e9
    foreach id $early {
        set group_need [expr {max($group_need, [dict get $need $id])}]
        set group_room [expr {min($group_room, [dict get $room $id])}]
    }
    # A slice's clock pin gets a strong buffer beside it, as its slew sits
    # near the limit.
    set buffer [expr {[llength $early] > 4 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
    foreach id $early {
        if {[[[[lindex [dict get $sinks $id] 3] getInst] getMaster] getName] eq "hb_chan"} {
            set buffer sg13g2_buf_8
        }
    }
    # The new buffer drives the moved pins over wires about as long as
    # before, so its delay is taken as the larger of its delay into one
    # pin and the old driver's delay into the whole net. A slice's buffer
    # stands beside its one pin and adds its delay into one pin: the old
    # driver's delay into a net of 12 slices (0.202 ns) left every slice
    # without a chain that fits its room (run 084).
    set base [dict get $small $buffer]
    set alone [expr {$buffer eq "sg13g2_buf_8" && [llength $early] == 1}]
    if {$driver ne "NULL" && !$alone} {
        set driver_inst [$driver getInst]
        set out_pin [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]]
        foreach candidate [$driver_inst getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"
                    && [[$candidate getNet] getSigType] eq "CLOCK"} {
                set in_pin [get_pins [$driver_inst getName]/[[$candidate getMTerm] getName]]
                set a [value $in_pin arrival_max_rise]
                set b [value $out_pin arrival_max_rise]
                if {$a ne "" && $b ne ""} {
                    set base [expr {max($base, $b - $a)}]
                }
            }
        }
    }
    set chain [pick_chain $base $group_need $group_room]
    if {$chain ne ""} {
        lappend plan [list pins $name $early $buffer {*}$chain]
        return
    }
    foreach id $early {
        set chain [pick_chain $base [dict get $need $id] [dict get $room $id]]
        if {$chain ne ""} {
            lappend plan [list pins $name [list $id] $buffer {*}$chain]
        } else {
            lappend left $id
        }
    }
}
foreach name $roots {
    visit $name
}

# ============================================================================
# Expected arrivals
# ============================================================================

set shift [dict create]
proc shift_below {name delay} {
    global net_sinks net_children shift
    if {[dict exists $net_sinks $name]} {
        foreach id [dict get $net_sinks $name] {
            dict set shift $id $delay
        }
    }
    if {[dict exists $net_children $name]} {
        foreach child [lsort -unique [dict get $net_children $name]] {
            shift_below $child $delay
        }
    }
}
foreach entry $plan {
    lassign $entry kind name ids buffer cells total shift_ids shift_net
    if {$kind eq "net"} {
        shift_below $name $total
    } elseif {$kind eq "iterm"} {
        foreach id $shift_ids {
            dict set shift $id $total
        }
        if {$shift_net ne ""} {
            shift_below $shift_net $total
        }
    } else {
        foreach id $ids {
            dict set shift $id $total
        }
    }
}
foreach clock $clocks {
    set new_high($clock) -1e9
    set new_low($clock) 1e9
}
dict for {id sink} $sinks {
    lassign $sink clock early late
    set delay [expr {[dict exists $shift $id] ? [dict get $shift $id] : 0.0}]
    set new_high($clock) [expr {max($new_high($clock), $late + $delay)}]
    set new_low($clock) [expr {min($new_low($clock), $early + $delay)}]
}
set cell_count 0
foreach entry $plan {
    incr cell_count [expr {[llength [lindex $entry 4]] + 1}]
}
foreach clock $clocks {
    puts [format "clock balance: %s expected %.3f to %.3f ns, %.3f" \
        $clock $new_low($clock) $new_high($clock) [expr {$new_high($clock) - $new_low($clock)}]]
}
puts "clock balance: [llength $plan] branches delayed with $cell_count cells, [llength $left] pins left"
foreach id $left {
    lassign [dict get $sinks $id] clock early late iterm
    puts [format "clock balance: left %s/%s on %s, need %.3f, room %.3f" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $clock [dict get $need $id] [dict get $room $id]]
}
foreach entry $plan {
    lassign $entry kind name ids buffer cells total
    if {$kind eq "iterm"} {
        set pins [lmap iterm $ids {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        set name [$name getName]
    } else {
        set pins [lmap id $ids {set iterm [lindex [dict get $sinks $id] 3]; string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    }
    puts [format "clock balance: plan %-4s %-60s %3d pins %s +%.3f (%s) %s" \
        $kind $name [llength $ids] $buffer $total [join $cells] [join [lrange $pins 0 3]]]
}
# CLOCK_BALANCE_DRY=1 stops after the plan.
if {[info exists ::env(CLOCK_BALANCE_DRY)] && $::env(CLOCK_BALANCE_DRY)} {
    exit
}

# ============================================================================
# Edits
# ============================================================================

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set added {}
set touched [dict create]
set serial 0
proc new_cell {master_name x y} {
    global block db serial added prefix
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_[incr serial]_$master_name"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    return $inst
}
proc new_net {} {
    global block serial prefix
    set net [odb::dbNet_create $block "${prefix}_net_[incr serial]"]
    $net setSigType CLOCK
    return $net
}
proc cell_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {$direction eq "in" && [$iterm isInputSignal]} {
            return $iterm
        }
        if {$direction eq "out" && [$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock balance: [[$inst getMaster] getName] has no $direction pin"
}

# Chain from net 'from' through the cells to a buffer whose output is
# returned, all placed at x y
proc build_chain {from cells buffer x y} {
    global touched block
    # A pad's pin lies outside the rows: the chain goes to the nearest
    # point of the core, 10 um in.
    set core [$block getCoreArea]
    set inset [expr {10 * [$block getDbUnitsPerMicron]}]
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]
    set net $from
    foreach master_name [concat $cells [list $buffer]] {
        set inst [new_cell $master_name $x $y]
        [cell_pin $inst in] connect $net
        dict set touched [$net getName] $net
        set net [new_net]
        [cell_pin $inst out] connect $net
    }
    dict set touched [$net getName] $net
    return $net
}

foreach entry $plan {
    lassign $entry kind name ids buffer cells total
    if {$kind eq "iterm"} {
        # Given pins, here a clock gate's clock pin or the add registers'
        # and the add_clk pad's, move behind a chain beside them.
        set net $name
        set sum_x 0
        set sum_y 0
        foreach iterm $ids {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $ids]}]
        set y [expr {$sum_y / [llength $ids]}]
        set tail [build_chain $net $cells $buffer $x $y]
        foreach iterm $ids {
            # The add output registers are dont_touch, kept so while the
            # rest is repaired; the mark is lifted for the move alone.
            set inst [$iterm getInst]
            set keep [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $tail
            $inst setDoNotTouch $keep
        }
        dict set touched [$net getName] $net
        continue
    }
    set net [dict get $seen $name]
    if {$kind eq "net"} {
        # The driver moves to a new net, the chain's last buffer drives the
        # old net with its wire and loads.
        set driver [tree_driver $net]
        lassign [$driver getAvgXY] found x y
        set head [new_net]
        $driver disconnect
        $driver connect $head
        set tail [build_chain $head $cells $buffer $x $y]
        foreach iterm [$tail getITerms] {
            $iterm disconnect
        }
        [cell_pin [lindex $added end] out] connect $net
        # The name is read before the net goes: a destroyed net's handle
        # gave a stale name, and its entry stayed behind (run 078).
        dict unset touched [$tail getName]
        odb::dbNet_destroy $tail
        dict set touched [$net getName] $net
    } else {
        set sum_x 0
        set sum_y 0
        foreach id $ids {
            lassign [[lindex [dict get $sinks $id] 3] getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $ids]}]
        set y [expr {$sum_y / [llength $ids]}]
        set tail [build_chain $net $cells $buffer $x $y]
        foreach id $ids {
            set iterm [lindex [dict get $sinks $id] 3]
            $iterm disconnect
            $iterm connect $tail
        }
        dict set touched [$net getName] $net
    }
}

# ============================================================================
# Nets found open
# ============================================================================

# A net that sign-off's extraction of the input database found open is
# routed again. The router built run 087's open net the same way again from
# the same pins, so a buffer or inverter that drives it also goes up one
# size, which gives the router other access to its output.
if {[info exists ::env(FINAL_OPEN_NETS)]} {
    foreach name [split [string trim [read [open $::env(FINAL_OPEN_NETS)]]] "\n"] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "clock balance: open net $name is not in [file tail $::env(FINAL_ODB)]"
        }
        dict set touched $name $net
        set driver [tree_driver $net]
        if {$driver ne "NULL"
                && [regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> kind size]
                && $size < 16} {
            set inst [$driver getInst]
            set bigger sg13g2_${kind}_[expr {$size * 2}]
            $inst swapMaster [$db findMaster $bigger]
            dict unset before [$inst getName]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
                    dict set touched [[$iterm getNet] getName] [$iterm getNet]
                }
            }
            puts "clock balance: open net $name routed again, [$inst getName] now $bigger"
        } else {
            puts "clock balance: open net $name routed again"
        }
    }
}

# ============================================================================
# Placement of the new cells and wires of the touched nets
# ============================================================================

foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "clock balance: [llength $added] cells added, [dict size $touched] nets routed again"

global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -output_drc $::env(FINAL_DRC) -verbose 1

set round 0
while {[check_antennas] && [incr round] <= 3} {
    remove_fillers
    repair_antennas
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $::env(FINAL_DRC) -verbose 1
}
set antenna_nets [check_antennas]
if {$antenna_nets} {
    error "clock balance: $antenna_nets nets still break the antenna rule after $round rounds"
}
foreach net [dict values $touched] {
    if {[$net getWire] eq "NULL"} {
        error "clock balance: [$net getName] has no route"
    }
}

write_db $::env(FINAL_OUT)
