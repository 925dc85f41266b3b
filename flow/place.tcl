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

# Placement
# The scan chains were stitched on the first placement, so this one goes on
# from it rather than starting afresh.
global_placement -timing_driven -incremental -density 0.65

estimate_parasitics -placement
repair_design
detailed_placement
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
