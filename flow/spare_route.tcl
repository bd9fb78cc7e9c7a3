# ============================================================================
# spare_route.tcl : route the nets of a metal-only change
# ============================================================================

# Reads SPARE_INPUT_ODB, the released database after flow/spare_connect.tcl,
# and routes again every net that the edits touched (SPARE_INPUT_ODB.nets,
# written by flow/spare_connect.tcl, old tie nets included) and every net on
# a pin of a cell listed in SPARE_USED (the spare cells that the change
# takes), with no cell added, moved or resized
# and the fill left in place. Antennas are checked, not repaired, since a
# diode is a base-layer change: a violation is rerouted by hand on higher
# layers (specification, section 13.1, step 5). Writes SPARE_OUTPUT_ODB and
# its reports into SPARE_REPORT_DIR.
source [file join [file dirname [info script]] config_route.tcl]
set_thread_count $thread_count

read_db $::env(SPARE_INPUT_ODB)
set block      [ord::get_db_block]
set report_dir $::env(SPARE_REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Cells of the change
# ----------------------------------------------------------------------------

set used {}
set handle [open $::env(SPARE_USED)]
while {[gets $handle line] >= 0} {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    set name [lindex $line 0]
    if {[$block findInst $name] eq "NULL"} {
        error "$name: listed as used but not in the database"
    }
    lappend used $name
}
close $handle
if {[llength $used] == 0} {
    error "no used spare cell listed in $::env(SPARE_USED)"
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

set_routing_layers -signal $routing_layers -clock $routing_layers
global_route -start_incremental

# Every net that an edit touched and every net on a pin of a used cell loses
# its wires and is routed again. A net that lost a pin would otherwise keep
# its wire to that pin, which now belongs to another net.
set changed {}
set handle [open $::env(SPARE_INPUT_ODB).nets]
while {[gets $handle name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "$name: touched by the edits but not in the database"
    }
    dict set changed $name $net
}
close $handle
foreach name $used {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set changed [$net getName] $net
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets rerouted: [dict size $changed]"
set handle [open $report_dir/spare_route_nets.rpt w]
dict for {name net} $changed {
    puts $handle [format "%-50s %3d pins" $name [llength [$net getITerms]]]
}
close $handle

global_route -end_incremental
detailed_route {*}$route_args -output_drc $report_dir/spare_route_drc.rpt

# ----------------------------------------------------------------------------
# Base layers, antennas and loads
# ----------------------------------------------------------------------------

# The change may not add, remove, move or resize a cell.
set differences 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
        puts "base layers: $name added"
        incr differences
    } elseif {[dict get $before $name] ne $now} {
        puts "base layers: $name changed from [dict get $before $name] to $now"
        incr differences
    }
    dict unset before $name
}
dict for {name was} $before {
    puts "base layers: $name removed"
    incr differences
}
puts "base layer differences: $differences"

set antenna_nets [check_antennas -report_file $report_dir/spare_route_antennas.rpt]
puts "antenna violations: $antenna_nets nets"

# Loads on each changed net, against the Liberty fanout limit of 8
set over 0
dict for {name net} $changed {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 8} {
        puts "fanout: $name has $loads loads"
        incr over
    }
}
puts "changed nets over 8 loads: $over"

write_db $::env(SPARE_OUTPUT_ODB)
if {$differences > 0 || $antenna_nets > 0 || $over > 0} {
    puts "spare route: FAIL"
    exit 1
}
puts "spare route: PASS"
