# ============================================================================
# spare_dump.tcl : cells, rows and spare wiring of a database
# ============================================================================

# Writes SPARE_DUMP for flow/spares.py from SPARE_ODB, or from the database
# already loaded when sourced by a stage. Each line is a record kind and
# tab-separated fields, coordinates in database units.
if {[info exists ::env(SPARE_ODB)]} {
    read_db $::env(SPARE_ODB)
}
set out_file $::env(SPARE_DUMP)
set block    [ord::get_db_block]

set handle [open $out_file w]
puts $handle "units\t[$block getDbUnitsPerMicron]"

set die [$block getDieArea]
puts $handle "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"

# Rows
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $handle [join [list row [$row getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                            [[$row getSite] getWidth] [$row getOrient]] \t]
}

# Blockages
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $handle [join [list blockage [$blockage isSoft] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}

# Instances
# A spare's pins are listed with the net on each and every pin of that net,
# so that the census can tell a tie of its own from a functional net.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    set halo   [$inst getHalo]
    set margin 0
    if {$halo ne "NULL"} {
        set margin [$halo xMax]
    }
    puts $handle [join [list inst [$inst getName] [$master getName] [$master getType] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                            [$inst getOrient] [$inst getPlacementStatus] \
                            [$inst isDoNotTouch] $margin] \t]
    if {![string match spare_* [$inst getName]]} continue

    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
            puts $handle [join [list supply [$inst getName] [[$iterm getMTerm] getName] $net_name] \t]
            continue
        }
        if {$net eq "NULL"} {
            set net_name -
            set members {}
        } else {
            set net_name [$net getName]
            set members {}
            foreach other [$net getITerms] {
                lappend members "[[$other getInst] getName]/[[$other getMTerm] getName]"
            }
            foreach bterm [$net getBTerms] {
                lappend members "PORT/[$bterm getName]"
            }
        }
        set direction [[$iterm getMTerm] getIoType]
        set net_touch [expr {$net eq "NULL" ? 0 : [$net isDoNotTouch]}]
        puts $handle [join [list pin [$inst getName] [[$iterm getMTerm] getName] $direction \
                                $net_name $net_touch [join $members " "]] \t]
    }
}
close $handle
puts "spare dump: $out_file"
