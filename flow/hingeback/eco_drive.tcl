# ----------------------------------------------------------------------------
# eco_drive.tcl
# Drive of the routed ECO's heavy new nets
# ----------------------------------------------------------------------------

# The resizer times a changed net by estimate, so on a routed database it
# fell back to wire load models (EST-0027) and saw none of the routed load.
# This round works from sign-off's extraction instead: every net that the
# frozen top lacks, whose extracted capacitance passes a limit and whose
# driver is new, gets a larger driver of the same function, or a buffer
# beside its driver where the family has no larger size. Only nets whose
# pins or cells changed are routed again.
foreach lib $::env(CHECK_SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set db    [ord::get_db]
set block [ord::get_db_block]

# Frozen names
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_START)
set frozen {}
set frozen_nets {}
foreach inst [[[$frozen_db getChip] getBlock] getInsts] {
    dict set frozen [$inst getName] [[$inst getMaster] getName]
}
foreach net [[[$frozen_db getChip] getBlock] getNets] {
    dict set frozen_nets [$net getName] 1
}
odb::dbDatabase_destroy $frozen_db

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

set start_pins {}
set start_places {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set start_pins [$net getName] [pin_set $net]
    }
}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ============================================================================
# Larger drivers
# ============================================================================

# The next size of a master, or "" where the kit has none
proc larger {name} {
    if {![regexp {^(.*)_(\d+)$} $name -> family size]} {
        return ""
    }
    foreach next {2 4 8 16} {
        if {$next > $size && [[ord::get_db] findMaster ${family}_$next] ne "NULL"} {
            return ${family}_$next
        }
    }
    return ""
}

set resized 0
set buffered 0
set heavy [open $::env(ECO_HEAVY_NETS)]
while {[gets $heavy line] >= 0} {
    lassign [split $line " "] cap name
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $frozen_nets $name] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "NULL" || [dict exists $frozen [[$driver getInst] getName]]} {
        continue
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set bigger [larger $master]
    if {$bigger ne "" && ($cap < $::env(ECO_BUFFER_FF) || [string match sg13g2_buf_* $master])} {
        $inst swapMaster [$db findMaster $bigger]
        incr resized
        continue
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        continue
    }

    # A buffer beside the driver takes every load
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_drive_[incr buffered]]
    set output [odb::dbNet_create $block eco_drive_[set buffered]_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
close $heavy
puts "eco_drive: $resized new drivers enlarged, $buffered buffers beside new drivers"

# Only cells that the frozen top lacks move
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
check_placement -verbose

# ============================================================================
# Wires of the changed nets
# ============================================================================

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] || [dict get $start_places $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        dict set moved $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [pin_set $net]}]
    foreach iterm [$net getITerms] {
        if {!$changed && [dict exists $moved [[$iterm getInst] getName]]} {
            set changed 1
        }
    }
    if {$changed} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
set frozen_moved 0
foreach name [dict keys $moved] {
    if {[dict exists $frozen $name]} {
        incr frozen_moved
    }
}
if {$frozen_moved} {
    error "eco_drive: $frozen_moved frozen cells moved or changed"
}
puts "eco_drive: [dict size $moved] cells added, moved or resized, $rerouted nets routed again"

global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -output_drc $::env(ECO_DRC) -verbose 1

# ============================================================================
# Antennas
# ============================================================================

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
    error "eco_drive: $antenna_nets nets still break the antenna rule after $round rounds"
}
write_db $::env(ECO_OUT)
