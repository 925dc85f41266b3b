# Functional ECO: timing repair of the routed patch on extracted wires, both modes
source [file dirname [info script]]/../flow/stage.tcl
read_corner_libraries
load_stage 3_routed
set_barred_cells
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Start cells, as the start database has them
# The repair may resize a start cell and shift its neighbours by a few sites,
# but the legalizer below moves only new and resized cells.
set start_masters [dict create]
set channel [open $::env(RESULTS_DIR)/start_cells.tsv]
foreach line [lrange [split [read $channel] \n] 1 end] {
    if {$line ne ""} {
        lassign [split $line \t] name master
        dict set start_masters $name $master
    }
}
close $channel

# Both modes on the extracted wires
# The port budgets pick their register on the clock arrivals when the
# constraints are read, so both modes are read again once the wires are in.
read_constraints
set_propagated_clock [all_clocks]
read_shift_mode

proc read_modes_on_wires {stage} {
    extract_stage $stage
    set muxes [lmap clock [all_clocks] {clock_mux_of [get_full_name [lindex [get_property $clock sources] 0]]}]
    read_constraints
    set_propagated_clock [all_clocks]
    set_mode shift
    read_sdc -mode shift $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
    foreach mux $muxes {
        set_disable_inferred_clock_gating [get_cells [$mux getName]]
    }
    set_mode func
    set_max_transition 288 [current_design]
}
read_modes_on_wires 3_routed

proc report_timing_state {title} {
    puts $title
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -group_path_count 1 -format end -digits 1
        report_checks -corner $corner -path_delay min -group_path_count 1 -format end -digits 1
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}

# Paths through the new logic
proc report_new_logic {file} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {[string match eco_r12_* [$inst getName]]} {
            lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        }
    }
    file delete $file
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -through $pins -group_path_count 5 \
            -format full_clock_expanded -digits 1 >> $file
        report_checks -corner $corner -path_delay min -through $pins -group_path_count 5 -digits 1 >> $file
    }
}

report_timing_state "patched design, extracted"
report_new_logic $::env(RESULTS_DIR)/4_new_logic_before.rpt

# The make include may name a hook with the router's own repair settings.
if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
    source $::env(REPAIR_HOOK)
}

# Release 1.2 asks for 50 ps of setup slack, so the repair aims at 60 ps, the
# base flow's 10 ps of margin above that. Hold keeps 6 ps, as in release 1.1.
set setup_margin 60.0
set setup_missed [expr {[sta::worst_slack -max] < $setup_margin}]
set hold_missed [expr {[sta::worst_slack -min] < 6.0}]
set slew_missed [with_scan_enable_free { sta::max_slew_violation_count }]
set capacitance_missed [sta::max_capacitance_violation_count]
puts "misses: setup $setup_missed, hold $hold_missed, slew $slew_missed, capacitance $capacitance_missed"

if {$setup_missed || $hold_missed || $slew_missed || $capacitance_missed} {
    remove_fillers
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -start_incremental
    if {$slew_missed || $capacitance_missed} {
        with_scan_enable_free { repair_design }
    }
    # A second pass takes up where the first one stopped.
    if {$setup_missed} {
        set before [instance_names]
        repair_timing -setup -setup_margin $setup_margin
        if {[sta::worst_slack -max] < $setup_margin} {
            repair_timing -setup -setup_margin $setup_margin
        }
        list_hold_cells eco_r12_setup $before
    }
    if {$hold_missed} {
        repair_hold eco_r12_hold
    }

    # Start cells stay in place unless the repair gave them another size.
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_masters $name] && [$inst getPlacementStatus] eq "PLACED"
                && [dict get $start_masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    legalize
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
    global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/4_congestion.rpt
    fill_rows

    set drc_report $::env(RESULTS_DIR)/4_route_drc.rpt
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set violations [count_markers $drc_report]
    puts "router violations: $violations"
    if {$violations > 0} {
        write_db $::env(RESULTS_DIR)/4_repaired_with_violations.odb
        error "$violations router violations left, see $drc_report"
    }
    save_stage 4_repaired
    read_modes_on_wires 4_repaired
    report_timing_state "after the repair, extracted"
} else {
    puts "nothing to repair"
    save_stage 4_repaired
}
report_new_logic $::env(RESULTS_DIR)/4_new_logic_after.rpt
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
