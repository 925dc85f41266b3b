# Global and detailed routing
source [file dirname [info script]]/stage.tcl
read_corner_libraries
load_stage 8_cts
set_barred_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_shift_mode
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Global route
# The platform's adjustment holds a quarter of every layer back for the
# detailed router. An edge over what is left but still below its full track
# count only spends part of that reserve, which the detailed router has taken
# at these macro edges without a violation (runs 06 and 07); such edges are
# counted and reported. An edge over its full track count stops the stage.
# The congestion report lists the crowded gcell edges, and it is read before a
# setting is changed.
set layer_reserve 0.25
set_global_routing_layer_adjustment M2-M7 $layer_reserve

proc stop_on_overflow {report} {
    global layer_reserve
    set over_reserve 0
    set over_tracks 0
    if {[file exists $report]} {
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
                incr over_reserve
                if {$usage > int($capacity / (1.0 - $layer_reserve))} {
                    incr over_tracks
                }
            }
        }
        close $channel
    }
    puts "global route: $over_reserve gcell edges into the reserve, $over_tracks over their tracks"
    # A run may accept a few edges over their tracks, named in its run record,
    # where the detailed router is expected to find a way round.
    set accepted 0
    if {[info exists ::env(ROUTE_OVERFLOW_LIMIT)]} {
        set accepted $::env(ROUTE_OVERFLOW_LIMIT)
    }
    if {$over_tracks > $accepted} {
        error "global route overflows its tracks on $over_tracks gcell edges, see $report"
    }
}

set congestion_report $::env(RESULTS_DIR)/9_congestion.rpt
file delete $congestion_report
global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose
stop_on_overflow $congestion_report

# Repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design
repair_setup global_route_setup
repair_hold global_route
# Setup repair had put an INVx1 into the scan_en tree, and sign-off read 340 ps
# of slew at its SE pins against 320 (release 1.1); an INVx1 on scan_mode
# reached 321 ps at eleven loads (release 1.8).
with_scan_ports_free { repair_design }
legalize
check_placement
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
stop_on_overflow $congestion_report

estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts "$corner corner on global routes"
    report_checks -corner $corner -path_delay max -group_path_count 1 -format end -digits 1
    report_checks -corner $corner -path_delay min -group_path_count 1 -format end -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

# Antennas
# The ASAP7 technology LEF has no antenna rules, so the check finds nothing to
# count and no diodes are added. It runs to show that.
puts "antenna violations: [check_antennas]"

save_stage 9_global_route

# Fillers
# Every gap in the rows is filled before detailed routing, so the router sees
# the decap cells' metal. The taps stay as they are.
fill_rows
check_placement

# Detailed route
set drc_report $::env(RESULTS_DIR)/10_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set violations [count_markers $drc_report]
puts "router violations: $violations"
if {$violations > 0} {
    write_db $::env(RESULTS_DIR)/10_routed_with_violations.odb
    error "$violations router violations left, see $drc_report"
}

# The database and its DEF are written ahead of extraction, which would drop
# the router's patches.
save_stage 10_routed

# Timing on extracted wires
extract_stage 10_routed
set report $::env(RESULTS_DIR)/10_routed_timing.rpt
report_clock_latency -digits 1 > $report
report_clock_skew -digits 1 >> $report
foreach corner {slow fast} {
    puts "$corner corner, extracted"
    report_checks -corner $corner -path_delay max -group_path_count 1 -format end -digits 1
    report_checks -corner $corner -path_delay min -group_path_count 1 -format end -digits 1
    report_checks -corner $corner -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
    report_checks -corner $corner -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
