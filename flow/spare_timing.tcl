# ============================================================================
# spare_timing.tcl : timing of a metal-only change at both corners
# ============================================================================

# Reads SPARE_ODB, the changed database, with its extraction SPARE_SPEF at
# sign-off's capacitance scale of each corner (flow/corner_spef.tcl), and
# writes to SPARE_REPORT_DIR the worst setup and hold of the design and of
# the paths into and out of each cell listed in SPARE_USED: setup and hold
# with scan_en held at 0, and hold with scan_en free for the shift paths
# (their setup belongs to the shift mode's 40 ns clocks, which the
# functional constraints read here do not give). A change passes here when
# no slack is negative; sign-off's whole run on the changed database
# decides.
source [file join [file dirname [info script]] config_route.tcl]
set_thread_count $thread_count

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]

define_corners slow fast
read_liberty -corner slow $cell_lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source [file join $flow_dir corner_spef.tcl]
read_corner_spefs $::env(SPARE_SPEF)

set used {}
set handle [open $::env(SPARE_USED)]
while {[gets $handle line] >= 0} {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line ne ""} {
        lappend used [lindex $line 0]
    }
}
close $handle

set report_dir $::env(SPARE_REPORT_DIR)
file mkdir $report_dir
set handle [open $report_dir/spare_timing.rpt w]
set negative 0
foreach scan_en {0 free} {
    if {$scan_en eq "free"} {
        unset_case_analysis [get_ports scan_en]
    }
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set checks {setup max hold min}
        if {$scan_en eq "free"} {
            set checks {hold min}
        }
        foreach {check side} $checks {
            set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            puts $handle [format "scan_en %-4s %-5s %-5s design      %9.3f ns" $scan_en $corner $check $wns]
            if {$wns < 0} {
                incr negative
            }
            foreach name $used {
                set inst [$block findInst $name]
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                    if {[string match spare_*_net [$net getName]]} continue
                    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                    set path [find_timing_paths -through $pin -path_delay $side -scenes $corner]
                    if {[llength $path] == 0} continue
                    set slack [get_property [lindex $path 0] slack]
                    puts $handle [format "scan_en %-4s %-5s %-5s %-30s %9.3f ns" $scan_en $corner $check [get_full_name $pin] $slack]
                    if {$slack < 0} {
                        incr negative
                    }
                }
            }
        }
    }
}
close $handle
puts [read [open $report_dir/spare_timing.rpt]]
if {$negative > 0} {
    puts "spare timing: FAIL, $negative negative slacks"
    exit 1
}
puts "spare timing: PASS"
