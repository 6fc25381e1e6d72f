# ----------------------------------------------------------------------------
# unit_table.tcl
# Cells, flops and area of the top's units
# ----------------------------------------------------------------------------

yosys -import
package require json

set work    $::env(UNITS_WORK)
set config  flow/hingeback/config.mk
set top     hingeback
file mkdir $work

# ============================================================================
# Flow settings
# ============================================================================

# The settings come from the flow's own make, so the mapping follows any
# change to the configuration or the platform.
set names {LIB_FILES DONT_USE_CELLS ABC_AREA VERILOG_FILES SYNTH_BLACKBOXES
           LATCH_MAP_FILE CLKGATE_MAP_FILE TIEHI_CELL_AND_PORT
           TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS ABC_DRIVER_CELL
           ABC_LOAD_IN_FF SYNTH_INSBUF SYNTH_HDL_FRONTEND SCRIPTS_DIR
           RESULTS_DIR}
set text [exec make -s -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=$config \
    {*}[lmap name $names { string cat print- $name }]]
set flow [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^([A-Z_0-9]+): ?(.*)$} $line -> name value]} {
        dict set flow $name [string trim $value]
    }
}
foreach name $names {
    if {![dict exists $flow $name]} {
        error "flow setting $name not found in $config"
    }
}

if {[dict get $flow SYNTH_HDL_FRONTEND] ne ""} {
    error "the table reads the RTL with the default frontend only"
}

# A corner other than the flow's can be given for a comparison run.
set lib_files [dict get $flow LIB_FILES]
if {[info exists ::env(UNITS_LIB_FILES)] && $::env(UNITS_LIB_FILES) ne ""} {
    set lib_files $::env(UNITS_LIB_FILES)
}
set flat_netlist [dict get $flow RESULTS_DIR]/1_2_yosys.v
if {[info exists ::env(UNITS_FLAT_NETLIST)] && $::env(UNITS_FLAT_NETLIST) ne ""} {
    set flat_netlist $::env(UNITS_FLAT_NETLIST)
}
if {![file exists $flat_netlist]} {
    error "no flat netlist $flat_netlist, run make hingeback-synth first"
}

set lib_args {}
foreach lib $lib_files {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell [dict get $flow DONT_USE_CELLS] {
    lappend dont_use_args -dont_use $cell
}

set abc_script [dict get $flow SCRIPTS_DIR]/abc_speed.script
if {[dict get $flow ABC_AREA]} {
    set abc_script [dict get $flow SCRIPTS_DIR]/abc_area.script
}
set constraints [open $work/abc.constr w]
puts $constraints "set_driving_cell [dict get $flow ABC_DRIVER_CELL]"
puts $constraints "set_load [dict get $flow ABC_LOAD_IN_FF]"
close $constraints

# ============================================================================
# Read and keep the units
# ============================================================================

read_liberty -overwrite -setattr liberty_cell -lib {*}$lib_files
read_liberty -overwrite -setattr liberty_cell \
    -unit_delay -wb -ignore_miss_func -ignore_buses {*}$lib_files

# opt_hier stops on an output left open with an empty connection, so the
# top is read from a copy without those connections, which is equivalent.
set top_file [lsearch -inline [dict get $flow VERILOG_FILES] */$top.v]
set file [open $top_file r]
set source [read $file]
close $file
set open_copy $work/${top}_open.v
set file [open $open_copy w]
puts -nonewline $file [regsub -all {,(\s*)\.\w+\s*\(\s*\)(\s*\))} \
    [regsub -all {\.\w+\s*\(\s*\)\s*,} $source ""] {\1\2}]
close $file

foreach file [dict get $flow VERILOG_FILES] {
    if {$file eq $top_file} {
        set file $open_copy
    }
    read_verilog -defer -sv $file
}
read_verilog -defer [dict get $flow CLKGATE_MAP_FILE]

hierarchy -check -top $top
foreach module [dict get $flow SYNTH_BLACKBOXES] {
    blackbox $module
}
hierarchy -check -top $top
opt_clean -purge

# Every module placed directly in the top is a unit and keeps its own
# hierarchy. Wrappers below a unit are flattened into it.
setattr -mod -set keep_hierarchy 1 $top/* %M =A:liberty_cell %d =A:blackbox %d
tee -q -o $work/instances.txt select -list =A:keep_hierarchy %C

# ============================================================================
# Synthesis
# ============================================================================

# As the flow's flat run, except that the units are kept and constants and
# unused ports are carried across their boundaries.
set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -hieropt -flatten -run :fine {*}$extra_map
synth -hieropt -top $top -run fine: {*}$extra_map

chformal -remove
delete {t:$print}
# Tcl's own rename hides the Yosys command of that name.
yosys rename -wire
opt -purge

techmap -map [dict get $flow LATCH_MAP_FILE]
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $work/abc.constr
splitnets
opt_clean -purge

hilomap -singleton \
    -hicell {*}[dict get $flow TIEHI_CELL_AND_PORT] \
    -locell {*}[dict get $flow TIELO_CELL_AND_PORT]
if {[dict get $flow SYNTH_INSBUF]} {
    insbuf -buf {*}[dict get $flow MIN_BUF_CELL_AND_PORTS]
}

check -assert -mapped
write_verilog -noattr $work/hingeback_units.v
tee -q -o $work/unit_stat.txt stat {*}$lib_args
tee -q -o $work/unit_stat.json stat -json

# ============================================================================
# Cell classes from the Liberty
# ============================================================================

# A buffer is any cell whose one output repeats its one input, as the
# floorplan's buffer removal sees it, so delay cells count as buffers.
proc read_classes {path standard} {
    upvar classes classes areas areas
    set cell ""
    set file [open $path r]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell $name
            set pin ""
            set inputs($cell) {}
            set functions($cell) {}
            set sequential($cell) 0
            set areas($cell) 0.0
        } elseif {$cell eq ""} {
            continue
        } elseif {[regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            set areas($cell) $value
        } elseif {[regexp {^\s*(ff|latch)\s*\(} $line]} {
            set sequential($cell) 1
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*(pg_pin|bus)\s*\(} $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?input"?} $line]} {
            lappend inputs($cell) $pin
        } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
            lappend functions($cell) [string map {" " "" "(" "" ")" ""} $function]
        }
    }
    close $file

    foreach cell [array names sequential] {
        if {!$standard} {
            set classes($cell) macro
        } elseif {$sequential($cell)} {
            set classes($cell) flop
        } elseif {[llength $inputs($cell)] == 0 && $functions($cell) in {0 1}} {
            set classes($cell) tie
        } elseif {[llength $inputs($cell)] == 1 && $functions($cell) eq $inputs($cell)} {
            set classes($cell) buffer
        } else {
            set classes($cell) logic
        }
    }
}

array set classes {}
array set areas {}
foreach lib $lib_files {
    read_classes $lib [string match *sg13g2_stdcell* [file tail $lib]]
}

# ============================================================================
# Counting
# ============================================================================

# Cells are counted without buffers and ties, and all is the count with them.
proc tally {counts} {
    global classes areas
    set result [dict create cells 0 all 0 buffers 0 ties 0 flops 0 \
                    area 0.0 area_all 0.0 macros {}]
    dict for {type count} $counts {
        if {![info exists classes($type)]} {
            continue
        }
        set class $classes($type)
        if {$class eq "macro"} {
            dict lappend result macros $type $count
            continue
        }
        set area [expr {$count * $areas($type)}]
        dict incr result all $count
        dict set result area_all [expr {[dict get $result area_all] + $area}]
        if {$class in {logic flop}} {
            dict incr result cells $count
            dict set result area [expr {[dict get $result area] + $area}]
        }
        switch $class {
            flop    { dict incr result flops $count }
            buffer  { dict incr result buffers $count }
            tie     { dict incr result ties $count }
        }
    }
    return $result
}

# Yosys writes public module names with a backslash in its JSON only.
set file [open $work/unit_stat.json r]
set modules [dict create]
dict for {name record} [dict get [json::json2dict [read $file]] modules] {
    set counts [dict create]
    dict for {type count} [dict get $record num_cells_by_type] {
        dict set counts [string trimleft $type \\] $count
    }
    dict set modules [string trimleft $name \\] $counts
}
close $file

# ============================================================================
# Units in the order of the top's source
# ============================================================================

set units {}
set file [open $work/instances.txt r]
foreach line [split [string trim [read $file]] "\n"] {
    set instance [lindex [split $line /] end]
    set module [string trim [tee -q -s result.string select -list-mod =$top/$instance %M]]
    if {![regexp -indices "\\m$instance\\s*\\(" $source position]} {
        error "unit $instance not found in $top_file"
    }
    lappend units [list [lindex $position 0] $instance $module]
}
close $file
if {[llength $units] == 0} {
    error "no units found in $top"
}
set units [lsort -integer -index 0 $units]

# ============================================================================
# Flat netlist of the flow
# ============================================================================

# A flop keeps its unit's instance name as a prefix. The few that were
# renamed by abc are placed by the net on their output instead.
set flat_counts [dict create]
set flat_flops [dict create]
set pending 0
set file [open $flat_netlist r]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\S+)\s+(\S+)\s*\($} $line -> type name]} {
        if {![info exists classes($type)]} {
            continue
        }
        dict incr flat_counts $type
        if {$classes($type) eq "flop"} {
            if {[regexp {^\\([^.]+)\.} $name -> unit]} {
                dict incr flat_flops $unit
            } else {
                set pending 1
            }
        }
    } elseif {$pending && [regexp {^\s*\.Q\((\S+)} $line -> net]} {
        set unit $top
        regexp {^\\([^.]+)\.} $net -> unit
        dict incr flat_flops $unit
        set pending 0
    }
}
close $file

set flat [tally $flat_counts]
set placed [tcl::mathop::+ 0 {*}[dict values $flat_flops]]
if {$placed != [dict get $flat flops]} {
    error "placed $placed of [dict get $flat flops] flat flops in units"
}
if {[dict get $flat cells] == 0} {
    error "no standard cells found in $flat_netlist"
}

# ============================================================================
# Table rows
# ============================================================================

proc group {value} {
    set value [expr {round($value)}]
    while {[regsub {^(-?\d+)(\d{3})} $value {\1,\2} value]} {}
    return $value
}

proc macro_text {macros} {
    set parts {}
    foreach {type count} $macros {
        switch -glob $type {
            RM_IHPSG13_2P*  { set label "2P SRAM" }
            RM_IHPSG13_1P*  { set label "1P SRAM" }
            sg13g2_IOPad*   { set label pads }
            hb_chan         { set label slices }
            default         { set label $type }
        }
        lappend parts "$count $label"
    }
    return [join $parts ", "]
}

# Pads of every kind go in one entry.
proc merge_pads {macros} {
    set merged {}
    set pads 0
    foreach {type count} $macros {
        if {[string match sg13g2_IOPad* $type]} {
            incr pads $count
        } else {
            lappend merged $type $count
        }
    }
    if {$pads > 0} {
        lappend merged sg13g2_IOPad $pads
    }
    return $merged
}

set entries {}
set rows {}
set total [dict create cells 0 all 0 buffers 0 ties 0 flops 0 area 0.0 area_all 0.0]
foreach unit $units {
    lassign $unit position instance module
    set name [string trimleft [regsub {^\$paramod\$[0-9a-f]+} $module ""] \\]
    lappend entries [list $instance "``$name``" [tally [dict get $modules $module]]]
}
set own [tally [dict get $modules $top]]
dict set own macros [merge_pads [dict get $own macros]]
lappend entries [list $top "own cells" $own]

set flat_own 0
if {[dict exists $flat_flops $top]} {
    set flat_own [dict get $flat_flops $top]
}
foreach entry $entries {
    lassign $entry instance module counts
    foreach key {cells all buffers ties flops area area_all} {
        dict set total $key [expr {[dict get $total $key] + [dict get $counts $key]}]
    }
    if {$instance eq $top} {
        set flops_flat $flat_own
    } elseif {[dict exists $flat_flops $instance]} {
        set flops_flat [dict get $flat_flops $instance]
    } else {
        set flops_flat 0
    }
    lappend rows [list "``$instance``" $module \
        [group [dict get $counts cells]] [group [dict get $counts all]] \
        [group [dict get $counts flops]] [group $flops_flat] \
        [group [dict get $counts area]] [macro_text [dict get $counts macros]]]
}
lappend rows [list Total "" [group [dict get $total cells]] [group [dict get $total all]] \
    [group [dict get $total flops]] [group [dict get $flat flops]] \
    [group [dict get $total area]] ""]

# ============================================================================
# Tables
# ============================================================================

proc rst_table {header rows} {
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach value $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
            incr index
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] $rows] {
        set cells {}
        foreach value $row width $widths {
            if {[regexp {^-?[0-9,]+$} $value]} {
                lappend cells [format "%${width}s" $value]
            } else {
                lappend cells [format "%-${width}s" $value]
            }
        }
        lappend lines [string trimright [join $cells "  "]]
        if {[llength $lines] == 2} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    return [join $lines "\n"]
}

set stdcell_lib [file tail [lsearch -inline $lib_files *sg13g2_stdcell*]]
set hier_row [list "hierarchical, units kept"]
set flat_row [list "flat, ``1_2_yosys.v``"]
set difference_row [list "difference"]
foreach key {cells buffers ties all flops area} {
    lappend hier_row [group [dict get $total $key]]
    lappend flat_row [group [dict get $flat $key]]
    lappend difference_row [group [expr {[dict get $total $key] - [dict get $flat $key]}]]
}

set output [open $work/unit_table.rst w]
puts $output ".. Generated by scripts/unit_table.tcl (make unit-table). Do not edit."
puts $output ""
puts $output "The units of the top are given in the following table, from a synthesis"
puts $output "with the flow's mapping ($stdcell_lib) that keeps"
puts $output "each unit whole. Cells exclude buffers and ties, and all cells include"
puts $output "them. Flops, flat counts the unit's flops in the flow's flat netlist. The"
puts $output "area is that of the cells without buffers and ties."
puts $output ""
puts $output [rst_table {Unit Module Cells "All cells" Flops "Flops, flat" "Area, µm²" Macros} $rows]
puts $output ""
puts $output "The totals are compared with the flow's flat synthesis in the following"
puts $output "table."
puts $output ""
puts $output [rst_table {Synthesis Cells Buffers Ties "All cells" Flops "Area, µm²"} \
    [list $hier_row $flat_row $difference_row]]
close $output

puts [rst_table {Unit Module Cells "All cells" Flops "Flops, flat" "Area, µm²" Macros} $rows]
puts [rst_table {Synthesis Cells Buffers Ties "All cells" Flops "Area, µm²"} \
    [list $hier_row $flat_row $difference_row]]
puts "Wrote $work/unit_table.rst"
