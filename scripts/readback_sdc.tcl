# Hand-off SDC read back against the hand-off netlist
source [file join [file dirname [info script]] timing_setup.tcl]

set netlist [input_file NETLIST]
set sdc [input_file SDC]

read_timing_libraries SS

# Decap, filler and tap cells have no timing view and may stay black boxes.
# Any other cell without one is a netlist that does not link.
sta::redirect_string_begin
read_verilog $netlist
set linked [link_design [design_top]]
set link_messages [split [string trim [sta::redirect_string_end]] \n]
set unlinked {}
foreach line $link_messages {
    if {[regexp {module (\S+) not found} $line -> module]} {
        if {![regexp {^(DECAP|FILLER|TAPCELL)} $module]} {
            lappend unlinked $module
        }
    } elseif {[string trim $line] ne ""} {
        lappend unlinked $line
    }
}
if {!$linked || [llength $unlinked] > 0} {
    puts [join [lrange $unlinked 0 20] \n]
    puts "SDC READBACK FAIL: $netlist does not link"
    exit 1
}

# Every message while the SDC is read counts, an unmatched object above all,
# because the command then goes on with fewer objects than the file names.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [string trim [sta::redirect_string_end]]
if {$status} {
    puts "read_sdc stopped: $error"
}
set lines [expr {$messages eq "" ? {} : [split $messages \n]}]
set unmatched [llength [lsearch -all $lines "*not found*"]]
puts [join [lrange $lines 0 20] \n]

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "$sdc: [llength $clocks] clocks ([join $clocks {, }]), [llength $lines] messages, $unmatched objects not found"

if {$status || [llength $lines] > 0 || [llength $clocks] == 0} {
    puts "SDC READBACK FAIL: $sdc"
    exit 1
}
puts "SDC READBACK PASS: $sdc"
