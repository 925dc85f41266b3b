# ECO round on the routed database
source [file dirname [info script]]/stage.tcl
read_corner_libraries
load_stage 10_routed
set_barred_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_shift_mode
source $::env(PLATFORM_DIR)/setRC.tcl

proc report_state {title} {
    puts "$title"
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -group_path_count 1 -format end -digits 1
        report_checks -corner $corner -path_delay min -group_path_count 1 -format end -digits 1
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_design_area
}

# A check fails under its margin. Setup keeps the repairs' margin, and hold
# keeps 6 ps, the most by which sign-off has read hold worse than the flow.
proc count_failures {} {
    set failures [dict create]
    dict set failures setup [expr {[sta::worst_slack -max] < $::setup_margin}]
    dict set failures hold [expr {[sta::worst_slack -min] < 6.0}]
    dict set failures slew [with_scan_ports_free { sta::max_slew_violation_count }]
    dict set failures capacitance [sta::max_capacitance_violation_count]
    dict set failures fanout [sta::max_fanout_violation_count]
    return $failures
}

# The routing stage's extraction, so that the router's patches stay
read_spef $::env(RESULTS_DIR)/10_routed.spef

# Port budgets on the extracted wires
# Each mode's constraints time the ports against the register nearest its
# clock's mean arrival, and pick that register when they are read. Read before
# the extracted wires, they picked one whose arrival then moved, and sign-off,
# which reads the wires first, saw shift-mode hold at the ports up to 11.6 ps
# worse than this stage did (release 1.1, the trial of run 19). Both modes are
# read again, so that the register is picked on the extracted arrivals.
proc read_port_budgets_again {} {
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
}
read_port_budgets_again

# Margins for the last picoseconds
# Sign-off extracts the wires afresh and read slews up to 7% above the flow's
# own (run 09: 343 ps at a scan input's buffer that the flow read inside
# 320 ps), so this round aims 10% inside the limit.
set_max_transition 288 [current_design]

report_state "routed design, extracted"
set failures [count_failures]
puts "failing checks: $failures"

set results $::env(RESULTS_DIR)

# Repair
# The fillers come out so that new and resized cells find room. Each round
# keeps the unchanged wires, and only the nets that the repair touched are
# routed again.
set eco_hold_passes 0
set eco_setup_passes 0
proc repair_round {failures} {
    set results $::env(RESULTS_DIR)
    remove_fillers
    global_route -start_incremental
    if {[dict get $failures slew] + [dict get $failures capacitance] + [dict get $failures fanout] > 0} {
        with_scan_ports_free { repair_design }
    }
    if {[dict get $failures setup]} {
        repair_setup eco_setup_[incr ::eco_setup_passes]
    }
    if {[dict get $failures hold]} {
        repair_hold eco_[incr ::eco_hold_passes]
    }
    legalize
    check_placement
    global_route -end_incremental

    fill_rows

    set drc_report $results/11_eco_drc.rpt
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set violations [count_markers $drc_report]
    puts "router violations: $violations"
    if {$violations > 0} {
        write_db $results/11_eco_with_violations.odb
        error "$violations router violations left, see $drc_report"
    }

    save_stage 11_eco
    write_db $results/final.odb
    write_def $results/final.def

    extract_stage 11_eco
    report_state "after the ECO round, extracted"
    puts "failing checks: [count_failures]"
}

# Nothing to mend
# The routed database is taken over as it is. Its files are copied only when
# they are newer than the ECO's, so an unchanged design keeps its dates and the
# GDS is not streamed again.
if {[tcl::mathop::+ {*}[dict values $failures]] == 0} {
    puts "nothing to repair, the design is left as routed"
    foreach {source target} [list \
        $results/10_routed.odb $results/11_eco.odb $results/10_routed.def $results/11_eco.def \
        $results/10_routed.odb $results/final.odb $results/10_routed.def $results/final.def] {
        if {![file exists $target] || [file mtime $source] > [file mtime $target]} {
            file copy -force $source $target
        }
    }
} else {
    repair_round $failures
}
