# ----------------------------------------------------------------------------
# antenna_places.tcl
# The top-level cell under each place that the strict antenna deck marks
# ----------------------------------------------------------------------------

# Reads CHECK_ODB and ANTENNA_TXT (scripts/antenna_strict.py's output) and,
# for each gate listed there, prints the top-level instance whose outline
# holds the point, with its master and, for a standard cell, the nets on
# its inputs. A point inside a slice or an SRAM names the macro.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set handle [open $::env(ANTENNA_TXT)]
set places 0
while {[gets $handle line] >= 0} {
    if {![regexp {^antenna_strict: gate at \(([-0-9.]+), ([-0-9.]+)\): worst ratio ([0-9.]+) \((\S+)\)} $line -> x y ratio rule]} continue
    set px [ord::microns_to_dbu $x]
    set py [ord::microns_to_dbu $y]
    set found {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
            set nets {}
            if {![$inst isBlock] && ![$inst isPad]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
                    }
                }
            }
            lappend found "[$inst getName] ([[$inst getMaster] getName]) $nets"
        }
    }
    if {![llength $found]} {
        set found {"no instance"}
    }
    puts "antenna place: $ratio $rule at ($x, $y): [join $found {; }]"
    incr places
}
close $handle
puts "antenna places: $places"
