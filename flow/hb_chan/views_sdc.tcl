# ----------------------------------------------------------------------------
# views_sdc.tcl
# Final constraints for writing the timing views
# ----------------------------------------------------------------------------

lassign $argv source target

set handle [open $source]
set lines [split [read $handle] "\n"]
close $handle

# ============================================================================
# Clock port drivers
# ============================================================================

# write_timing_model adds the clock port's driving cell to every arc of the
# view, and the top then counts it a second time behind its own clock tree.
# The views are therefore written from a copy of the final constraints in
# which the clock ports have no driving cell.
set clock_ports {}
foreach line $lines {
    if {[regexp {^create_clock .*\[get_ports \{?([^\}\]]+)\}?\]$} $line -> port]} {
        lappend clock_ports $port
    }
}

set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{?([^\}\]]+)\}?\]$} $line -> port]
            && $port in $clock_ports} {
        incr dropped
        continue
    }
    lappend kept $line
}
set lines $kept

puts "$target: driving cells left out on $dropped clock ports ($clock_ports)"

# ============================================================================
# Gapped receive clock
# ============================================================================

# write_timing_model relates an output only to a clock defined on a port.
# The final constraints launch rx_data from the gapped clock on the gate and
# time it against a copy of that clock on the rx_clk port, which leaves
# rx_data without an arc in the view. The gate's clock is therefore defined
# on the port as well, and the copy is dropped. The arcs of that clock count
# from the edge of core_clk, and slice_lib.py makes the top's copy count
# from the rx_clk pin.
proc ends_with {line tail} {
    expr {[string range $line end-[expr {[string length $tail] - 1}] end] eq $tail}
}

set gapped_port rx_clk
set port_target "\[get_ports {$gapped_port}\]"

set copy {}
foreach line $lines {
    if {[ends_with $line $port_target] && [string first " -combinational " $line] > 0
            && [regexp {^create_generated_clock -name (\S+) -source \[get_pins \{([^\}]+)\}\]} $line -> copy gate]} {
        break
    }
}

if {$copy ne ""} {
    set gate_target "\[get_pins {$gate}\]"
    set gapped {}
    foreach line $lines {
        if {[ends_with $line $gate_target]
                && [regexp {^create_generated_clock -name (\S+) } $line -> gapped]} {
            break
        }
    }
    if {$gapped eq ""} {
        puts stderr "$source: no generated clock on $gate, the source of $copy"
        exit 1
    }

    set kept {}
    foreach line $lines {
        if {[string match "create_generated_clock -name $copy *" $line]
                || [string match "set_clock_uncertainty * $copy" $line]
                || $line eq "set_propagated_clock \[get_clocks {$copy}\]"} {
            continue
        }
        if {[string match "create_generated_clock -name $gapped *" $line]} {
            set line [string map [list $gate_target "\[list $gate_target $port_target\]"] $line]
        }
        lappend kept [string map [list "\[get_clocks {$copy}\]" "\[get_clocks {$gapped}\]"] $line]
    }
    set lines $kept

    # Any other command on the copy would now name no clock
    foreach line $lines {
        if {[ends_with $line " $copy"] || [string first "get_clocks {$copy}" $line] >= 0} {
            puts stderr "$source: $copy is still named after the merge: $line"
            exit 1
        }
    }

    puts "$target: $copy merged into $gapped on $gate and port $gapped_port"
}

set handle [open $target w]
puts -nonewline $handle [join $lines "\n"]
close $handle
