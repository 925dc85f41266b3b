# Functional ECO: patch, place and route the new logic in the routed database
source [file dirname [info script]]/../flow/stage.tcl
read_db $::env(START_ODB)
set_signal_layers
set block [ord::get_db_block]

# Start cells
# Every cell of the start keeps its place. Only the new cells are placed.
set start_cells [dict create]
set channel [open $::env(RESULTS_DIR)/start_cells.tsv w]
puts $channel "instance\tmaster"
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
    puts $channel "[$inst getName]\t[[$inst getMaster] getName]"
}
close $channel

# Nets whose pins change are routed again, and the rest keep their wires.
set touched_nets [dict create]

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched_nets [$net getName] 1
    }
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc eco_net {name} {
    odb::dbNet_create $::block $name
}

proc eco_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell master $master_name"
    }
    odb::dbInst_create $::block $master $name
}

proc eco_connect {inst_name pin net_name} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $inst_name"
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
}

proc eco_remove_cell {name} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            touch [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
}

proc eco_remove_net {name} {
    set net [find_net $name]
    if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
        error "net $name still has pins"
    }
    dict unset ::touched_nets $name
    odb::dbNet_destroy $net
}

# Patch
# The fillers come out first, so that the new cells find free sites.
remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
source $::env(PATCH_TCL)
global_connect
write_db $::env(RESULTS_DIR)/1_patched.odb

# Placement
# Each new cell starts at the mean place of the cells it connects to, and the
# cells that connect only to new cells follow in a second round. Clock, scan
# enable and other wide nets would pull a new flop to the middle of their
# loads, so they count only for a cell that has no other net. The legalizer
# then moves the new cells alone into free sites.
proc connected_places {inst} {
    set xs {}
    set ys {}
    set narrow 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] <= 12} {
            incr narrow
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {$narrow > 0 && [llength [$net getITerms]] > 12} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour isPlaced]} {
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    return [list $xs $ys]
}

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}
puts "new cells: [llength $new_cells]"
for {set round 0} {$round < 3} {incr round} {
    foreach inst $new_cells {
        lassign [connected_places $inst] xs ys
        if {[llength $xs] > 0} {
            $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} {
        error "new cell [$inst getName] connects to no placed cell"
    }
}

foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
legalize
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
write_db $::env(RESULTS_DIR)/2_placed.odb

# Routing
# The touched nets lose their wires and are routed afresh.
set rerouted 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "nets routed again: $rerouted"
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/3_congestion.rpt
fill_rows
check_placement

set drc_report $::env(RESULTS_DIR)/3_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set violations [count_markers $drc_report]
puts "router violations: $violations"
if {$violations > 0} {
    write_db $::env(RESULTS_DIR)/3_routed_with_violations.odb
    error "$violations router violations left, see $drc_report"
}
save_stage 3_routed
