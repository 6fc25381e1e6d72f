# ----------------------------------------------------------------------------
# flat_timing.tcl
# Top and twelve slices timed flat, one corner
# ----------------------------------------------------------------------------

set corner $::env(FLAT_CORNER)

proc stop {message} {
    global corner
    puts "FAIL  $message"
    puts "FLAT TIMING FAIL $corner"
    exit 1
}

# ============================================================================
# Inputs
# ============================================================================

set top_netlist   $::env(FLAT_TOP_NETLIST)
set top_spef      $::env(FLAT_TOP_SPEF)
set top_sdc       $::env(FLAT_TOP_SDC)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set slice_spef    $::env(FLAT_SLICE_SPEF)
set libraries     $::env(FLAT_LIBS)

foreach file [list $top_netlist $top_spef $top_sdc $slice_netlist $slice_spef {*}$libraries] {
    if {![file exists $file]} {
        stop "input $file is missing"
    }
}

# The slices' timing views must not be among the libraries, or the slice
# would link to its abstract instead of its netlist.
foreach lib $libraries {
    if {[string match *hb_chan* [file tail $lib]]} {
        stop "library $lib is a slice view"
    }
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

define_corners $corner
foreach lib $libraries {
    read_liberty -corner $corner $lib
}

read_verilog $slice_netlist
read_verilog $top_netlist
link_design hingeback

set channels {1 2 3 4 5 6 7 8 9 10 11 12}
foreach n $channels {
    set slice [get_cells -quiet u_chan_$n]
    if {[llength $slice] != 1 || [get_property $slice ref_name] ne "hb_chan"
            || ![get_property $slice is_hierarchical]} {
        stop "u_chan_$n is not linked to the slice netlist"
    }
}

read_spef $top_spef
foreach n $channels {
    read_spef -path u_chan_$n $slice_spef
}

# ============================================================================
# Constraints
# ============================================================================

read_sdc $top_sdc
set_propagated_clock [all_clocks]

# The top's constraints see each slice as a cell. These are the slice's own
# exceptions on the same logic, named from the top.
set core_period [get_property [get_clocks core_clk] period]
foreach n $channels {
    # The line clock mux passes line_clk in functional mode, and the timer
    # would otherwise also clock the line side by core_clk.
    set line_mux [get_cells -quiet u_chan_$n/u_line_clk_mux.u_mux]
    if {$line_mux eq ""} {
        stop "u_chan_$n has no line clock mux u_line_clk_mux.u_mux"
    }
    set_disable_timing -from A1 -to X $line_mux

    # The top names each gapped clock at the slice's pin, which is a
    # hierarchical pin here. It is created again on the slice's gate.
    set gate [get_pins -quiet u_chan_$n/u_rx_clk_gate/X]
    if {$gate eq ""} {
        stop "u_chan_$n has no receive clock gate u_rx_clk_gate"
    }
    create_generated_clock -name rx_clk_div_$n -source [get_ports core_clk] -divide_by 2 $gate
    create_generated_clock -name rx_clk_$n -source $gate -combinational [get_ports rx_clk_$n]
    set_clock_uncertainty -setup 0.515 [get_clocks [list rx_clk_div_$n rx_clk_$n]]
    set_clock_uncertainty -hold  0.050 [get_clocks [list rx_clk_div_$n rx_clk_$n]]
    set_output_delay -clock rx_clk_$n -max  3.0 [get_ports rx_data_$n]
    set_output_delay -clock rx_clk_$n -min -3.0 [get_ports rx_data_$n]

    # Capture FIFO pointers cross to the core side as Gray codes through
    # two-flop synchronizers. The top bounds only the other direction.
    set_max_delay $core_period -ignore_clock_latency \
        -from [get_clocks line_clk_$n] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks line_clk_$n] -to [get_clocks core_clk]
}

set_propagated_clock [all_clocks]

# ============================================================================
# Annotation
# ============================================================================

# A driver without parasitics counts only if its net has a load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation_log [sta::redirect_string_end]

set unannotated {}
foreach line [split $annotation_log "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line]} {
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {[llength [get_pins -quiet $name]] == 1} {
        set nets [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
        set nets [get_nets -quiet $name]
    } else {
        stop "unparsed line in report_parasitic_annotation: $line"
    }
    # An output left open, as on the tree's dummy loads, gives the net NULL
    set loads 0
    # A package pin's net joins the port to its pad's bond pin and has no
    # wire of its own in the layout, so sign-off extracts none.
    if {[string match */pad $name]} {
        continue
    }
    foreach net $nets {
        if {$net eq "NULL"} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {![string match */pad [get_full_name $load]]} {
                incr loads
            }
        }
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads > 0} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    stop "[llength $unannotated] loaded nets without parasitics, first [lrange $unannotated 0 4]"
}
puts "Every loaded net annotated"

# ============================================================================
# Worst setup and hold
# ============================================================================

proc worst_slack {delay} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        stop "no $delay path found"
    }
    set worst [get_property [lindex $paths 0] slack]
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

set setup [worst_slack max]
set hold  [worst_slack min]

# The receive outputs are timed here against their gapped clocks at the
# pins across both netlists, beside the slice view's own arcs.
puts "receive output   setup      hold   (ns)"
foreach n $channels {
    set port [get_ports rx_data_$n]

    # A search frees the paths of the one before it, so each slack is read
    # straight after its own search.
    set late [find_timing_paths -to $port -path_delay max]
    if {![llength $late]} {
        stop "rx_data_$n has no setup path"
    }
    set late_slack [get_property [lindex $late 0] slack]
    set early [find_timing_paths -to $port -path_delay min]
    if {![llength $early]} {
        stop "rx_data_$n has no hold path"
    }
    set early_slack [get_property [lindex $early 0] slack]
    puts [format "rx_data_%-2d     %7.3f   %7.3f" $n $late_slack $early_slack]
    set setup [expr {min($setup, $late_slack)}]
    set hold  [expr {min($hold, $early_slack)}]
}

report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3

puts ""
puts "corner   setup WNS   hold WNS   (ns)"
puts [format "%-6s   %9.3f   %8.3f" $corner $setup $hold]

if {$setup < 0.0 || $hold < 0.0} {
    puts "FLAT TIMING FAIL $corner"
    exit 1
}
puts "FLAT TIMING PASS $corner"
