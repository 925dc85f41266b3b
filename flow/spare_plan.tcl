# Spare-cell plan of link_tracker (Specification of link_tracker, section Spare
# cells): what each kind of group holds, how far a group may be from any
# standard cell, and how the spares are tied. Read by the floorplan, which
# counts the spares' area into the outline, and by the spare stage, which
# places them.

# Every spare instance and tie net starts with this prefix.
set spare_prefix spare_

# Reach: no standard cell lies more than 25 um (x plus y) from a group that
# holds a flop of its region's clocks and every gate type of the mix, in the
# pin channels and kept-free strips too. The grid aims 1 um inside that.
set spare_reach 25.0
set spare_grid_reach 24.0

# Tie cells of a group's own, each driving at most eight spare input pins
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_fanout 8

# Plain flops off the scan chains, the synthesized design's own flop before
# the scan swap, with no reset pin (the design resets synchronously)
set spare_flop_cell DFFHQNx1_ASAP7_75t_L

# Gates of a core or transmit group, with their counts: the design's most used
# types and those of the release 1.2 patch, in the base flavor (LVT)
set spare_gates_full {
    INVx1 2  INVx2 1  BUFx2 1  BUFx4 1
    NAND2x1 2  NOR2x1 1  AND2x2 2  OR2x2 1  AND3x1 1  OR3x1 1
    AO21x1 1  OA21x2 1  OAI21x1 1  AO32x1 2  AO221x1 1  OA211x2 1  OA332x1 1  AO332x1 1
    XOR2x2 1  XNOR2x2 1  FAx1 1
}
# A lane band's group holds every type once.
set spare_gates_lane [concat {*}[lmap {type count} $spare_gates_full {list $type 1}]]

# Flops of each kind of group, by the port of the clock whose tree they join.
# The transmit region also holds the transmit FIFO's core_clk storage, so its
# groups carry a core_clk flop beside the two on pipe_tx_clk. A lane group's
# flop is on its lane's pipe_rx<n>_clk.
set spare_flops_core {core_clk 4}
set spare_flops_transmit {pipe_tx_clk 2 core_clk 1}
set spare_flops_lane 1

# Groups of each kind that the outline counts before the grid is drawn: the
# grid's count on release 1.2's outline at the 24 um aim. The channels' and
# strips' groups of release 1.6 are left out of it, because the die of the
# released abstracts rests on this count.
set spare_groups_nominal {core 20 transmit 6 lane 8}

# Cells of one group: a list of master names, ties included
proc spare_group_masters {kind} {
    global spare_gates_full spare_gates_lane spare_flops_core spare_flops_transmit spare_flops_lane
    global spare_flop_cell spare_tie_cell spare_tie_fanout
    switch $kind {
        core { set gates $spare_gates_full; set flops [tcl::mathop::+ {*}[dict values $spare_flops_core]] }
        transmit { set gates $spare_gates_full; set flops [tcl::mathop::+ {*}[dict values $spare_flops_transmit]] }
        lane { set gates $spare_gates_lane; set flops $spare_flops_lane }
        default { error "unknown spare group kind $kind" }
    }
    set masters {}
    for {set i 0} {$i < $flops} {incr i} {
        lappend masters $spare_flop_cell
    }
    foreach {type count} $gates {
        for {set i 0} {$i < $count} {incr i} {
            lappend masters ${type}_ASAP7_75t_L
        }
    }
    return $masters
}

# Signal input pins of a master: the pins that a spare ties
proc spare_input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# Area of one group in um2, its tie cells included
proc spare_group_area {kind} {
    global spare_tie_cell spare_tie_fanout
    set db [ord::get_db]
    set area 0.0
    set inputs 0
    foreach name [spare_group_masters $kind] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spare cell $name is not in the libraries"
        }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr inputs [llength [spare_input_pins $master]]
    }
    set tie [$db findMaster $spare_tie_cell]
    set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    return [expr {$area + $ties * [ord::dbu_to_microns [$tie getWidth]] * [ord::dbu_to_microns [$tie getHeight]]}]
}
