# Timing-driven placement at the slow corner
source [file dirname [info script]]/stage.tcl
load_stage 6_stitched
read_libraries
set_barred_cells

# Derates
# Sign-off times with 5% OCV, and 10% on the SRAMs, which have a typical view
# only. These come ahead of the constraints, so that derates in the SDC win.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach sram {fakeram_256x128 fakeregfile_128x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram]
}

read_constraints

# Parasitics
# The platform's clock wire estimate is far above M5's, on which the trees run.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Port buffers
# Sign-off wants a buffer at every port that switches. buffer_ports leaves out
# the clock inputs and the ports that this mode holds by case analysis (scan_clk,
# scan_mode, scan_en and the chain inputs), so every port still without one gets
# it by insert_buffer, at its pin. Those are set dont_touch, or the repairs
# would take them out again.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set cells [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
    if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
        continue
    }
    if {[llength $cells] == 0 || [string match TIE* [[[lindex $cells 0] getMaster] getName]]} {
        continue
    }
    if {[$bterm getIoType] ne "INPUT"} {
        error "output [$bterm getName] was left without a buffer"
    }
    set buffer_cell BUFx2_ASAP7_75t_L
    if {[$bterm getName] in $clock_ports || [$bterm getName] eq "scan_clk"} {
        set buffer_cell BUFx4_ASAP7_75t_SL
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name port_buffer]
    set_dont_touch $buffer
    incr port_buffers
}
puts "port buffers inserted by hand: $port_buffers"
adopt_band_cells

# Placement
# The scan chains were stitched on the first placement, so this one goes on
# from it rather than starting afresh.
global_placement -timing_driven -incremental -density 0.65

estimate_parasitics -placement
repair_design
legalize
improve_placement
check_placement

# Scan enable tree
set scan_enable_loads [llength [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]]
puts "scan_en port drives $scan_enable_loads pins"

# Reports
estimate_parasitics -placement
set report $::env(RESULTS_DIR)/7_placed_timing.rpt
report_units > $report
foreach clock [get_clocks *] {
    set name [get_name $clock]
    puts "timing of $name"
    report_checks -path_delay max -to [get_clocks $name] -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report
}
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area >> $report
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

global_connect
save_stage 7_placed
