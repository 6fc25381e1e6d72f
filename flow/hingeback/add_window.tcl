# ----------------------------------------------------------------------------
# add_window.tcl
# Add bus hold delay at the fast corner alone
# ----------------------------------------------------------------------------

# add_clk is a generated clock on a pad, and with both corners loaded its
# latency mixes them, which shows the add outputs about 4 ns further off
# than either corner does alone. The delay is therefore inserted in a
# session with the fast corner only, and slow setup is read afterwards in
# a session of its own.
define_corners fast
foreach lib $::env(CHECK_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/signoff_rc.tcl

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Delay chains ahead of the pads
# ============================================================================

# repair_timing finds these endpoints but inserts nothing on a net into a
# pad, so the chains are built here beside the pad's core pin. Each bit's
# window holds only 0.5 to 0.7 ns more than it needs, because the chain
# costs 2.4 times its fast delay at slow setup, so the chains end on small
# cells to avoid overshooting the fast hold margin.
set margin $::env(ADD_HOLD_MARGIN)
set steps  {sg13g2_dlygate4sd3_1 0.26 sg13g2_dlygate4sd1_1 0.11 sg13g2_buf_1 0.05}
set ports  {add_data[0] add_data[1] add_data[2] add_data[3] add_data[4] add_data[5]
            add_data[6] add_data[7] add_par add_c1j1}
set block  [ord::get_db_block]

foreach round {1 2 3 4} {
    set added 0
    foreach port $ports {
        set need [expr {$margin - [get_property [find_timing_paths -path_delay min -to [get_ports $port]] slack]}]
        regsub -all {[\[\]]} $port {_} base
        set pad [string trimright "u_pad_$base" _]
        lassign [[$block findITerm $pad/c2p] getAvgXY] found x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set step 0
        while {$need > 0.02} {
            set cell sg13g2_buf_1
            set used 0.05
            foreach {candidate time} $steps {
                if {$time <= $need + 0.02} {
                    set cell $candidate
                    set used $time
                    break
                }
            }
            set name "add_delay_${base}_${round}_${step}"
            insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins $pad/c2p]] \
                -load_pins [get_pins $pad/c2p] -location $location \
                -buffer_name $name -net_name "${name}_net"
            set need [expr {$need - $used}]
            incr step
            incr added
        }
    }
    puts "round $round: $added delay cells"
    if {!$added} break
    estimate_parasitics -placement
}

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

foreach port $ports {
    puts [format "%-12s fast hold %7.3f" $port \
        [get_property [find_timing_paths -path_delay min -to [get_ports $port]] slack]]
}

# ============================================================================
# Keep the add paths as built
# ============================================================================

# The later repairs load both corners again and would see the mixed
# latency, so every flop, net and delay cell from the add flops to the pads
# is left alone. An upsized flop alone moves its bit by 0.2 ns.
set protected 0
foreach port $ports {
    regsub -all {[\[\]]} $port {_} base
    set pin [get_pins [string trimright "u_pad_$base" _]/c2p]
    while {1} {
        set net [get_nets -of_objects $pin]
        [sta::sta_to_db_net $net] setDoNotTouch 1
        incr protected
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        if {[string match */Q [get_full_name $driver]]} {
            [sta::sta_to_db_inst [get_cells -of_objects $driver]] setDoNotTouch 1
            break
        }
        set cell [get_cells -of_objects $driver]
        [sta::sta_to_db_inst $cell] setDoNotTouch 1
        set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    }
}
puts "add paths: $protected nets kept"

write_db $::env(CHECK_OUT)
