# Metal-only ECO, step 2b: the routing rule check of the routed fix as read
# back from its DEF. There two fix nets can meet at a line end that the
# router's last pass did not count, where their spares abut. The spare that
# drives the second net of each violation is written out, so that the next
# mapping leaves it aside.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/2_routed_fix.def
set block [ord::get_db_block]
set report $::env(RESULTS_DIR)/2_check_drc.rpt
detailed_route -check_only -output_drc $report -verbose 0

set channel [open $::env(FIX_NETS)]
set fix_nets [dict create]
foreach name [split [string trim [read $channel]] \n] {
    dict set fix_nets $name 1
}
close $channel

set avoid [dict create]
set count 0
set channel [open $report]
foreach line [split [read $channel] \n] {
    if {![regexp {srcs:(.*)} $line -> sources]} {
        continue
    }
    incr count
    set nets {}
    foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
            if {![dict exists $fix_nets $name]} {
                error "a rule violation involves $name, which the fix does not route"
            }
            lappend nets $name
        }
    }
    set net [$block findNet [lindex $nets end]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set avoid [[$iterm getInst] getName] 1
        }
    }
}
close $channel
set channel [open $::env(RESULTS_DIR)/2_avoid.txt w]
foreach name [dict keys $avoid] {
    puts $channel $name
}
close $channel
puts "routing check: $count violations, [dict size $avoid] spares to leave aside"
