# Shared by every stage script

# The outline settings of the layout being built: link_tracker's unless
# OUTLINE names another file of flow/outlines
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
    source $::env(OUTLINE)
} else {
    source [file join [file dirname [info script]] outlines link_tracker.tcl]
}

proc read_libraries {} {
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    foreach flavor {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
        }
    }
    # The SRAM views are in ns and pF, so they come after the cells, which set ps and fF.
    foreach sram {fakeram_256x128 fakeregfile_128x64} {
        read_liberty $lib_dir/$sram.lib
    }
}

# Cells that no repair may pick
# Left open, the placer's repairs swap LVT cells for RVT and take the weak xp
# cells that the platform bars. LVT stays the base flavor, with SLVT for speed.
proc set_barred_cells {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFASRHQN*}
}

# Slow and fast corners in one session, for the repairs from the clock tree on
proc read_corner_libraries {} {
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    define_corners slow fast
    foreach {corner process} {slow SS fast FF} {
        set files {}
        foreach flavor {LVT RVT SLVT} {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${process}_nldm_*.lib*]] 0]
            }
        }
        # The SRAMs have a typical view only, which stands in at both corners.
        foreach sram {fakeram_256x128 fakeregfile_128x64} {
            lappend files $lib_dir/$sram.lib
        }
        foreach file $files {
            read_liberty -corner $corner $file
        }
        set ::corner_libraries($corner) $files
    }
}

# Hold repair with the kit's delay cells
# The weak xp cells stay barred for every other repair, but the HB delay cells
# are freed for hold, where a slow cell is wanted. With buffers alone the clock
# tree stage put in about 12,200 hold cells, most on scan inputs, and with the
# delay cells about 10,200, which leaves more room for the routes.
#
# The cells that each pass puts in are listed in hold_cells_PASS.tsv, for the
# run records. HOLD_REPAIR_OPTIONS carries the router's own options for the
# repair, from the make include of the layout.
#
# Both repairs keep 50 ps of setup slack, the specification's aim at sign-off.
# With 10 ps the ECO stage's hold repair made fab_cpl_ready's port buffer a
# delay cell, which took 50 ps from the worst setup path and left +30.3 ps at
# sign-off (run 24).
set setup_margin 50
proc repair_hold {pass} {
    set before [instance_names]
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 10 -setup_margin $::setup_margin {*}$::env(HOLD_REPAIR_OPTIONS)
    set_dont_use $delay_cells
    list_hold_cells $pass $before
}

# Setup repair mends hold on the way, so its hold cells are listed too.
proc repair_setup {pass} {
    set before [instance_names]
    repair_timing -setup -setup_margin $::setup_margin
    list_hold_cells $pass $before
}

proc instance_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc list_hold_cells {pass before} {
    set channel [open $::env(RESULTS_DIR)/hold_cells_$pass.tsv w]
    puts $channel "pass\tinstance"
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]] && [string match hold* [$inst getName]]} {
            puts $channel "$pass\t[$inst getName]"
            incr count
        }
    }
    close $channel
    puts "hold cells put in by the $pass pass: $count"
}

# scan_en and scan_mode are constant in both modes, so no repair and no report
# sees the slew on their nets; sign-off measures it all the same. The body runs
# with both free.
proc with_scan_ports_free {body} {
    set ports [get_ports {scan_en scan_mode}]
    foreach mode {shift func} {
        set_mode $mode
        unset_case_analysis $ports
    }
    set result [uplevel 1 $body]
    foreach {mode value} {shift 1 func 0} {
        set_mode $mode
        set_case_analysis $value $ports
    }
    return $result
}

# Functional constraints, in a mode of their own so that the shift mode can
# join them in the same session
proc read_constraints {} {
    if {[llength $::env(SDC_FILES)] == 0} {
        error "no constraint files"
    }
    foreach sdc $::env(SDC_FILES) {
        read_sdc -mode func $sdc
    }
}

# Clock mux behind a functional clock port, past the port's own buffer
proc clock_mux_of {port_name} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    while {1} {
        set insts {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend insts [$iterm getInst]
            }
        }
        set insts [lsort -unique $insts]
        if {[llength $insts] != 1} {
            error "clock port $port_name reaches [llength $insts] cells, not one clock mux"
        }
        set inst [lindex $insts 0]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm Y] getNet]
    }
}

# Shift mode at both corners, beside the functional mode
# Hold is repaired in both modes from the clock tree on. The functional mode
# stays the mode of commands, and so of every report that names no scene.
proc read_shift_mode {} {
    set muxes [lmap clock [all_clocks] {clock_mux_of [get_full_name [lindex [get_property $clock sources] 0]]}]
    set_mode shift
    foreach corner {slow fast} {
        define_scene shift_$corner -mode shift -liberty $::corner_libraries($corner)
    }
    read_sdc -mode shift $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
    # The timer can infer a gating check between scan_clk and the other pins of
    # each mux. Sign-off times no such check, and the repairs must not pad the
    # clock roots for it.
    foreach mux $muxes {
        set_disable_inferred_clock_gating [get_cells [$mux getName]]
    }
    set_mode func
}

# M1 holds only the cell pins and rails, and M8 and M9 carry power from the top.
# Clock trees run on M5 and above, whose resistance is less than half of M2's.
proc set_signal_layers {} {
    set_routing_layers -signal M2-M7 -clock M5-M7
}

# Clock arrival at the register clock pins of each clock, corner by corner.
# Clock gates and SRAMs are left out, as they are no registers of the tree.
proc report_register_latency {} {
    puts [format "%-10s %-6s %6s %8s %8s %8s %8s" clock corner pins earliest latest mean spread]
    foreach clock [all_clocks] {
        set pins {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
                continue
            }
            lappend pins $pin
        }
        set head "([get_name $clock] ^) r "
        foreach corner {slow fast} {
            set times {}
            foreach pin $pins {
                with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
                set at [string first $head $text]
                if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
                    lappend times $early $late
                }
            }
            if {[llength $times] == 0} {
                continue
            }
            set earliest [tcl::mathfunc::min {*}$times]
            set latest [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts [format "%-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f" [get_name $clock] $corner [llength $pins] \
                $earliest $latest $mean [expr {$latest - $earliest}]]
        }
    }
}

# Extracted parasitics reach the timer through a SPEF file. Extraction drops
# the router's patches, so a stage writes its database before it extracts.
proc extract_stage {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
}

# Filler and decap cells in every gap of the rows. A gap beside SLVT cells
# takes SLVT fill, whose implant matches.
proc fill_rows {} {
    set fillers {}
    foreach flavor {L SL} {
        foreach size {10 6 4 2 1} {
            lappend fillers DECAPx${size}_ASAP7_75t_$flavor
        }
        lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
    }
    filler_placement $fillers
    global_connect
}

# Markers in a report of the router's, detailed or global, as each lists one
# violation or congested gcell edge per marker
proc count_markers {report} {
    set violations 0
    if {[file exists $report]} {
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr violations
            }
        }
        close $channel
    }
    return $violations
}

# Lane bands
# Each lane's receiver is fenced into a band of the PIPE edge beside its own
# pins, as wide as the pitch of the lanes' pin groups (29 rows or 145 sites,
# 7.83 um) and 36 um deep, so that its clock tree stays short. Without it the
# placer spread a lane over up to 52 um and rx2 reached 205.9 ps of insertion
# (run 09). The elastic readers stay outside: inside the bands they made global
# routing overflow at the bands' edges (run 12). On the west edge lane 0 is
# southmost; on the south edge, the west edge turned, lane 0 is eastmost and a
# band is a whole number of rows deep.
proc create_lane_bands {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [ord::microns_to_dbu 0.27]
    set site [ord::microns_to_dbu 0.054]
    set depth [ord::microns_to_dbu $::lane_band_depth_um]
    for {set lane 0} {$lane < 8} {incr lane} {
        set region [odb::dbRegion_create $block lane_band_$lane]
        $region setRegionType EXCLUSIVE
        switch $::lane_band_edge {
            west {
                set y0 [expr {[$core yMin] + 29 * $lane * $row}]
                odb::dbBox_create $region [$core xMin] $y0 [expr {[$core xMin] + $depth}] [expr {$y0 + 29 * $row}]
            }
            south {
                set x1 [expr {[$core xMax] - 145 * $lane * $site}]
                set rows [expr {$depth / $row}]
                odb::dbBox_create $region [expr {$x1 - 145 * $site}] [$core yMin] $x1 [expr {[$core yMin] + $rows * $row}]
            }
            default {
                error "lane bands on the $::lane_band_edge edge are not planned"
            }
        }
        set group [odb::dbGroup_create $region lane_group_$lane]
        set members 0
        foreach inst [$block getInsts] {
            if {[regexp {^g_lane\\?\[(\d)\\?\]\.(u_lane_receiver|u_rx_reset_sync)\.} [$inst getName] -> index]
                    && $index == $lane} {
                $group addInst $inst
                incr members
            }
        }
        if {$members == 0} {
            error "lane $lane has no cells for its band"
        }
        puts "lane band $lane: $members cells"
    }
}

# Cells that later steps add inside a band (port, tree, repair and hold
# buffers) join its group, because the fence keeps every other cell out. So do
# cells of other logic that the first placement left overlapping a band. Moved
# out instead, they crowded the bands' east edges, where global routing
# overflowed (run 14).
proc adopt_band_cells {} {
    set block [ord::get_db_block]
    set adopted 0
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            foreach inst [$block getInsts] {
                if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"
                        || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
                    continue
                }
                lassign [$inst getLocation] x y
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                    incr adopted
                }
            }
        }
    }
    puts "cells joining a lane band: $adopted"
}

proc legalize {args} {
    adopt_band_cells
    detailed_placement {*}$args
}

proc load_stage {name} {
    read_db $::env(RESULTS_DIR)/$name.odb
    set_signal_layers
}

proc save_stage {name} {
    write_db $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
}

set_thread_count $::env(THREADS)
