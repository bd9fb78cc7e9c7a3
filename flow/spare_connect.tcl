# ============================================================================
# spare_connect.tcl : connect spare cell pins for a metal-only change
# ============================================================================

# Reads SPARE_EDITS, lines of "CELL PIN NET" (# starts a comment, a net
# that does not exist is created, and CELL may be a spare or a functional
# cell), applies them to SPARE_INPUT_ODB and
# writes SPARE_OUTPUT_ODB, with the name of every net that lost or gained a
# pin in SPARE_OUTPUT_ODB.nets, one a line. Routing those nets is the
# caller's step (flow/spare_route.tcl): a tie net that lost a pin keeps its
# wire to that pin until it is routed again.
read_db $::env(SPARE_INPUT_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Spare gates, tie cells and tie nets are dont_touch, which refuses every
# disconnect and connect (ODB-0369, ODB-0370, ODB-0372). Each is cleared for
# the edit and set again after it.
set handle [open $::env(SPARE_EDITS)]
set edits 0
set touched {}
while {[gets $handle line] >= 0} {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    lassign $line cell_name pin_name net_name
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
        error "$cell_name: no cell of that name"
    }
    # A change also moves pins of functional cells onto the spares' nets,
    # such as the input that takes the new logic's output, or the scan
    # input of the flop after a spare flop in a chain.
    if {![string match spare_* $cell_name]} {
        puts "spare edit: $cell_name is a functional cell"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "$cell_name/$pin_name: no such pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        puts "spare edit: new net $net_name"
    }

    set old_net   [$iterm getNet]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old_net ne "NULL"} {
        set net_held [$old_net isDoNotTouch]
        $old_net setDoNotTouch 0
        $iterm disconnect
        $old_net setDoNotTouch $net_held
        dict set touched [$old_net getName] 1
    }
    set new_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $new_held
    dict set touched $net_name 1
    $inst setDoNotTouch $inst_held
    puts "spare edit: $cell_name/$pin_name to $net_name"
    incr edits
}
close $handle

write_db $::env(SPARE_OUTPUT_ODB)
set handle [open $::env(SPARE_OUTPUT_ODB).nets w]
foreach name [dict keys $touched] {
    puts $handle $name
}
close $handle
puts "spare edits: $edits, nets touched: [dict size $touched]"
