# ============================================================================
# spares.tcl : spare cell groups for metal-only changes
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

read_db $build_dir/6_stitch.odb

set block      [ord::get_db_block]
set db         [ord::get_db]
set report_dir $build_dir/reports
set plan_file  $build_dir/6_spares_plan.tsv

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

set ::env(SPARE_DUMP) $build_dir/6_spares_before.tsv
source $flow_dir/spare_dump.tcl
puts [exec python3 $flow_dir/spares.py $::env(SPARE_DUMP) $cell_lef $plan_file]

# ----------------------------------------------------------------------------
# Cells and ties
# ----------------------------------------------------------------------------

set handle [open $plan_file]
set cells 0
set nets  0
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell {
            lassign $fields kind name master_name x y orient
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spare $name: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr cells
        }
        net {
            lassign $fields kind name driver loads
            set net [odb::dbNet_create $block $name]
            foreach pin [list $driver {*}$loads] {
                lassign [split $pin /] inst_name pin_name
                set iterm [[$block findInst $inst_name] findITerm $pin_name]
                if {$iterm eq "NULL"} {
                    error "spare net $name: no pin $pin"
                }
                $iterm connect $net
            }
            $net setDoNotTouch 1
            incr nets
        }
    }
}
close $handle

# Supplies first, since global_connect skips dont_touch cells
global_connect

# Repair, the tree and the eco stages leave dont_touch gates alone. Flops
# stay free, because a dont_touch flop stops the tree builder; the census
# catches any change to them.
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} continue
    $inst setDoNotTouch 1
}
# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------

# The groups sit on their planned sites, fixed, and the cells under them move
# aside to the nearest free sites.
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------

puts "spare cells: $cells, tie nets: $nets"
write_db $build_dir/6_spares.odb
set ::env(SPARE_DUMP) $build_dir/6_spares.tsv
source $flow_dir/spare_dump.tcl
