# ----------------------------------------------------------------------------
# signoff_rc.tcl
# Wire RC scaled to sign-off's corners
# ----------------------------------------------------------------------------

# Sign-off extracts at max RC for the slow corner and min RC for the fast
# one, with the nominal capacitance times 1.12 and 0.88. The platform's
# estimate is nominal, so the repairs left the top's long select nets
# about 0.8 ns short at sign-off. Its values are read here and set again
# for each corner with sign-off's factors.
set ::signoff_rc_calls {}
rename set_layer_rc platform_set_layer_rc
rename set_wire_rc  platform_set_wire_rc
proc set_layer_rc {args} { lappend ::signoff_rc_calls [list platform_set_layer_rc $args] }
proc set_wire_rc  {args} { lappend ::signoff_rc_calls [list platform_set_wire_rc $args] }
source $::env(PLATFORM_DIR)/setRC.tcl
rename set_layer_rc {}
rename set_wire_rc  {}
rename platform_set_layer_rc set_layer_rc
rename platform_set_wire_rc  set_wire_rc

# A session may load one corner alone.
foreach {corner factor} {slow 1.12 fast 0.88} {
    if {[sta::find_scene $corner] eq "NULL"} {
        continue
    }
    foreach call $::signoff_rc_calls {
        lassign $call command arguments
        set index [lsearch -exact $arguments -capacitance]
        if {$index >= 0} {
            set value [lindex $arguments [expr {$index + 1}]]
            lset arguments [expr {$index + 1}] [expr {$value * $factor}]
        }
        [string map {platform_ {}} $command] {*}$arguments -corner $corner
    }
}
puts "signoff_rc: [llength $::signoff_rc_calls] layer and wire values scaled for slow (1.12) and fast (0.88)"
