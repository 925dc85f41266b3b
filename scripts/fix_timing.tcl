# Setup and hold through the spare cells of a metal-only fix, one corner a session
source [file join [file dirname [info script]] timing_setup.tcl]

set netlist [input_file NETLIST]
set spef [input_file SPEF]
set sdc [input_file SDC]
set cells_file [input_file FIX_CELLS]
set corner $::env(CORNER)

read_timing_libraries $corner
read_verilog $netlist
link_design [design_top]
read_parasitics $spef
read_sdc $sdc
set_propagated_clock [all_clocks]

set channel [open $cells_file]
set cells [split [string trim [read $channel]] \n]
close $channel
set pins {}
foreach cell $cells {
    set found [get_pins -quiet $cell/* -filter "direction == output"]
    if {$found eq ""} {
        error "no output pin on the fix's cell $cell"
    }
    lappend pins {*}$found
}
puts "fix cells: [llength $cells], output pins: [llength $pins]"

# worst paths through any of them, each endpoint once
set kind [expr {$corner eq "FF" ? "min" : "max"}]
report_checks -through $pins -path_delay $kind -group_path_count 12 -endpoint_path_count 1 \
    -format end -digits 1
report_checks -through $pins -path_delay $kind -format full -digits 1
puts "FIX TIMING done"
