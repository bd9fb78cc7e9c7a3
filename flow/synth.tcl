# ============================================================================
# synth.tcl : Yosys synthesis to the slow-corner library
# ============================================================================

yosys -import
package require json
source [file join [file dirname [info script]] config.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_liberty -lib $cell_lib
foreach lib $sram_libs {
    read_liberty -lib $lib
}

read_slang --threads 1 --keep-hierarchy --top [dict get $design top] {*}[dict get $design files]
hierarchy -check -top $top
chformal -remove
delete t:\$print

# ----------------------------------------------------------------------------
# Generic synthesis, per module
# ----------------------------------------------------------------------------

synth -top $top -run :fine
synth -top $top -run fine:check -noabc

# Flops are named after the RTL register bit they hold, which keeps the
# netlist comparable with the RTL register by register.
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use {}
foreach cell $dont_use_cells {
    lappend dont_use -dont_use $cell
}

dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

# The script maps for delay and adds no buffers, so buffering is left to the
# placer's repair_design, which sees the wires.
abc -script $abc_script -liberty $cell_lib -constr $constraints {*}$dont_use
splitnets
opt_clean -purge

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

set lib_args [list -liberty $cell_lib]
foreach lib $sram_libs {
    lappend lib_args -liberty $lib
}
tee -q -o $build_dir/stat_hierarchy.json stat -json -hierarchy {*}$lib_args
set handle [open $build_dir/stat_hierarchy.json]
set modules [dict get [json::json2dict [read $handle]] modules]
close $handle

# Counts standard cells only; macros are reported apart.
proc unit_figures {types key} {
    set figures {cells 0 area 0.0 plain_cells 0 plain_area 0.0 flops 0}
    dict for {type entry} $types {
        if {![string match sg13g2_* $type]} continue
        set count [dict get $entry ${key}count]
        set area [dict get $entry ${key}area]
        dict incr figures cells $count
        dict set figures area [expr {[dict get $figures area] + $area}]
        if {![regexp {^sg13g2_(buf|tiehi|tielo)} $type]} {
            dict incr figures plain_cells $count
            dict set figures plain_area [expr {[dict get $figures plain_area] + $area}]
        }
        if {[regexp {^sg13g2_s?dfrbp} $type]} {
            dict incr figures flops $count
        }
    }
    return $figures
}

set rows {}
set unit_pattern [format {^\\(\w+)\$%s\.(\w+)$} $top]
dict for {name entry} $modules {
    if {![regexp $unit_pattern $name -> module instance]} continue
    set figures [unit_figures [dict get $entry num_cells_by_type] ""]
    if {[dict get $figures cells] == 0} continue
    lappend rows [list $instance $module {*}[dict values $figures]]
}
set top_entry [dict get $modules "\\$top"]
lappend rows [list (top) $top {*}[dict values [unit_figures [dict get $top_entry num_cells_by_type] local_]]]
set whole [unit_figures [dict get $top_entry num_cells_by_type] ""]

set handle [open $report_dir/cells_by_unit.txt w]
puts $handle [format "%-20s %-22s %8s %12s %8s %12s %7s" instance module cells area_um2 logic logic_um2 flops]
foreach row [lsort -index 3 -real -decreasing $rows] {
    lassign $row instance module cells area plain_cells plain_area flops
    puts $handle [format "%-20s %-22s %8d %12.0f %8d %12.0f %7d" $instance $module $cells $area $plain_cells $plain_area $flops]
}
dict with whole {
    puts $handle [format "%-20s %-22s %8d %12.0f %8d %12.0f %7d" total "" $cells $area $plain_cells $plain_area $flops]
}
puts $handle ""
puts $handle "logic and logic_um2 leave out buffers and tie cells. Macros are not counted."
close $handle

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

flatten
opt_clean -purge
hilomap -singleton -locell {*}$tie_low -hicell {*}$tie_high
check -assert -mapped -noinit
tee -q -o $report_dir/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
