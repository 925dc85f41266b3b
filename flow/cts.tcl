# Clock trees and their timing repair at the slow and fast corners
source [file dirname [info script]]/stage.tcl
read_corner_libraries
load_stage 7_placed
set_barred_cells
read_constraints

# Parasitics
# The trees are routed on M5 and above, so their wires are estimated with M5's
# values rather than the platform's clock estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Clock roots
# Each functional clock port drives its clock mux through the port's buffer.
# The placer leaves the muxes wherever the scan_mode and scan_clk nets pull them,
# up to 160 um from their pins, so each mux and its port buffer are moved next
# to the port and the tree starts there.
set site [ord::microns_to_dbu 0.054]
set row [ord::microns_to_dbu 0.27]
set port_nets {}
set clock_muxes [dict create]
foreach clock [all_clocks] {
    set port [lindex [get_property $clock sources] 0]
    set bterm [$block findBTerm [get_full_name $port]]
    set mux [clock_mux_of [$bterm getName]]
    dict set clock_muxes [get_name $clock] $mux
    # The lane trees have 200 ps of insertion, so their muxes are SLVT.
    if {[string match rx* [get_name $clock]]} {
        $mux swapMaster [[ord::get_db] findMaster OA222x2_ASAP7_75t_SL]
    }
    set master [$mux getMaster]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set x [expr {min(max($pin_x, $core_x0), $core_x1 - [$master getWidth])}]
    set y [expr {min(max($pin_y, $core_y0), $core_y1 - [$master getHeight])}]
    set x [expr {$core_x0 + (($x - $core_x0) / $site) * $site}]
    set y [expr {$core_y0 + (($y - $core_y0) / $row) * $row}]
    set net [$bterm getNet]
    while {$net ne [[$mux findITerm Y] getNet]} {
        lappend port_nets [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set cell [$iterm getInst]
            }
        }
        # A root placed earlier inside another lane's band belongs to it no
        # more, and joins the band at its port, if any, when legalized.
        if {[$cell getGroup] ne "NULL"} {
            [$cell getGroup] removeInst $cell
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set net [[$cell findITerm Y] getNet]
    }
    set root [[$mux findITerm Y] getNet]
    puts [format "%-8s root %-10s %-24s at %.2f %.2f, %d loads" [get_name $clock] [$mux getName] \
        [$master getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr {[$root getITermCount] - 1}]]
}
legalize

# Scan clock
# scan_clk now runs from its south pin to muxes on the west and north edges,
# which left it at 400 ps of slew. This mode holds it at 0, so no repair sees
# it until the case is lifted for one repair.
unset_case_analysis [get_ports scan_clk]
repair_design
set_case_analysis 0 [get_ports scan_clk]
legalize

# SRAM port gates
# Every SRAM clock pin has a clock gate of its own, enabled by the port's
# access. The tree builder would give those gates a tree of their own, clocked
# well before the registers and costing many hold buffers, so their clock pins
# are taken off now and joined to the register tree once it stands.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || $net eq "NULL"} {
            continue
        }
        set gate [driver_of $net]
        if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]] || [$net getITermCount] != 2} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate of its own"
        }
        set clock_pin [$gate findITerm CLK]
        lappend sram_gates [list $gate $iterm [$clock_pin getNet]]
        $clock_pin disconnect
    }
}
puts "SRAM port gates taken off the clock: [llength $sram_gates]"

# Trees
# Buffers only, so that every leaf net has the polarity of its root. The short
# nets from the ports to the muxes get none, and neither do the nets behind the
# lane receivers' entry gates: an ICGx8 drives its entry's 36 flops alone. With
# two buffer levels behind each gate, rx3 and rx7 reached 196 ps against their
# 200 ps limit; without them the latest lane register came to 175 ps at SS
# (release 1.1, trial run I).
set gate_nets {}
foreach inst [$block getInsts] {
    if {[string match {g_lane*.u_lane_receiver.g_entry*.u_gate.u_icg} [$inst getName]]} {
        lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "lane entry gate nets left to their gates: [llength $gate_nets]"
set_cts_config -skip_nets [concat $port_nets $gate_nets]
# SLVT buffers keep the rx trees under 200 ps. The slew aim at the registers is
# eased from the libraries' 33 ps to 60 ps at the slow corner, which took 27 ps
# off the core tree.
set clock_buffers [lmap size {4 6f 8 12} {set name BUFx${size}_ASAP7_75t_SL}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $clock_buffers -max_skew 60 -max_slew 60

# Spare flops
# They joined the trees as ungated leaves. The tree builder refuses sinks kept
# from change, so only now are they kept from sizing and repair, like the
# other spares since their stage.
source [file dirname [info script]]/spare_plan.tcl
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        $inst setDoNotTouch true
        incr spare_flops
    }
}
puts "spare flops kept from change: $spare_flops"

# Lane trees inside their bands
# The tree builder's legalizer moves every new buffer out of the fenced bands,
# east of them or up to 30 um north of them, so lane 4's leaves drove its
# registers from y = 64 um and its latest register came at 181.8 ps (run 24).
# Each lane tree buffer goes back to the middle of its loads, inside its band,
# and joins the band's group, the deepest first.
set lane_buffers 0
foreach region [$block getRegions] {
    if {![regexp {^lane_band_(\d+)$} [$region getName] -> lane]} {
        continue
    }
    set band [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    set mux [dict get $clock_muxes rx${lane}_clk]
    set buffers {}
    set pending [list [[$mux findITerm Y] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    foreach buffer [lreverse $buffers] {
        set xs {}
        set ys {}
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        set x [expr {min(max($x, [$band xMin]), [$band xMax] - [[$buffer getMaster] getWidth])}]
        set y [expr {min(max($y, [$band yMin]), [$band yMax] - $row)}]
        if {[$buffer getGroup] ne "NULL"} {
            [$buffer getGroup] removeInst $buffer
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $group addInst $buffer
        incr lane_buffers
    }
}
puts "lane tree buffers moved into their bands: $lane_buffers"

# SRAM gates onto the register tree
# An SRAM clock pin loads as much as fifty register pins, so each gate is made
# strong enough to drive it, placed in the SRAM's pin channel beside the pin
# and hung on the leaf net nearest to it. Hung one level higher, the SRAMs were
# clocked 60 ps before the registers, because leaves sit at different depths
# of the tree.
proc is_tree_buffer {inst} {
    return [string match BUFx* [[$inst getMaster] getName]]
}
proc leaf_buffers {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[$inst findITerm CLK] ne "NULL"} {
                incr registers
            }
        }
        set driver [driver_of $net]
        if {$registers > 0 && $driver ne "NULL" && [is_tree_buffer $driver]} {
            lappend leaves $driver
        }
    }
    return $leaves
}

set sram_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set leaves_of [dict create]
set sram_taps {}
foreach entry $sram_gates {
    lassign $entry gate iterm old_net
    set old_name [$old_net getName]
    if {![dict exists $leaves_of $old_name]} {
        dict set leaves_of $old_name [leaf_buffers $old_net]
    }
    set leaves [dict get $leaves_of $old_name]
    if {[llength $leaves] == 0} {
        error "no leaf buffer under $old_name for [$gate getName]"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set leaf_net [[$best findITerm Y] getNet]

    $gate swapMaster $sram_gate_master
    [$gate findITerm CLK] connect $leaf_net
    # In the SRAM's pin channel, on whichever side its pins face
    set box [[$iterm getInst] getBBox]
    set offset [ord::microns_to_dbu 3.0]
    if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
        $gate setLocation [expr {$pin_x + $offset}] $pin_y
    } else {
        $gate setLocation [expr {$pin_x - $offset - [$sram_gate_master getWidth]}] $pin_y
    }
    $gate setPlacementStatus PLACED
    lappend sram_taps $gate
    puts [format "%s/%s: gate %s under %s at %.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$gate getName] [$leaf_net getName] [ord::dbu_to_microns $best_distance]]
}
legalize

# Constraints again
# The port budgets count from the registers' mean clock arrival, which exists
# only now that the trees are built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_shift_mode
estimate_parasitics -placement

# SRAM taps
# Hung on the leaf nearest its pins, an SRAM was clocked anywhere from 64 ps
# before the registers to 42 ps after them (run 09), because the leaves near the
# SRAMs sit at different depths and the SRAM's own buffer and wire come on top.
# Each SRAM gate now moves to the tree net, within 40 um, whose arrival plus
# the gate's own delay lands the SRAM nearest the registers' mean at SS. One
# still late gets a branch of its own, and one still early gets delay buffers
# in front of its gate.
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no $clock arrival at $pin"
    }
    return $late
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set core_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend core_pins [get_full_name $pin]
    }
}
set step [expr {max(1, [llength $core_pins] / 300)}]
set times {}
for {set index 0} {$index < [llength $core_pins]} {incr index $step} {
    lappend times [clock_arrival [lindex $core_pins $index] core_clk]
}
set register_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "core_clk registers' mean at SS %.1f ps (%d pins sampled)" $register_mean [llength $times]]

# Tree nets of core_clk ahead of any clock gate, with their driver
set core_root [[[dict get $clock_muxes core_clk] findITerm Y] getNet]
set tree_nets {}
set pending [list $core_root]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [driver_of $net]
    lappend tree_nets [list $net $driver]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_tree_buffer $inst]} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
set net_arrival [dict create]
foreach entry $tree_nets {
    lassign $entry net driver
    dict set net_arrival [$net getName] [clock_arrival [pin_name [$driver findITerm Y]] core_clk]
}

proc sram_arrival {gate} {
    set times {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend times [clock_arrival [pin_name $iterm] core_clk]
        }
    }
    return [tcl::mathfunc::max {*}$times]
}

set reach [ord::microns_to_dbu 40.0]
set before_taps [dict create]
set own_delays [dict create]
foreach gate $sram_taps {
    set input [$gate findITerm CLK]
    set at_sram [sram_arrival $gate]
    dict set before_taps $gate $at_sram
    set own_delay [expr {$at_sram - [clock_arrival [pin_name $input] core_clk]}]
    dict set own_delays $gate $own_delay
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    foreach entry $tree_nets {
        lassign $entry net driver
        lassign [$driver getLocation] x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
            continue
        }
        set error [expr {abs([dict get $net_arrival [$net getName]] + $own_delay - $register_mean)}]
        if {$best eq "" || $error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best ne "" && $best ne [$input getNet]} {
        $input disconnect
        $input connect $best
    }
}
estimate_parasitics -placement

# SRAM branches
# A gate adds 46 to 54 ps to the arrival of its tap. Around link_tracker's
# staging stack every tree net within reach lies four buffers below the root,
# as the leaves do, so in release 1.3 the eight staging pins came 32 to 47 ps
# after the registers' mean and were the core tree's latest sinks (338.8 ps, and 347.0 ps in
# release 1.4, whose views were extracted from a database read from DEF). A
# late gate therefore gets a branch, one for each SRAM: a buffer beside the
# nearest tree net that is early enough, driving the long wire to that SRAM's
# gates, which then take delay buffers like the other early ones. One branch
# for the whole staging stack spread its pins over 19 ps (trial run C). A
# branch that clocks its gates no earlier is taken out again.
set late_margin 10.0
set sram_of [dict create]
foreach entry $sram_gates {
    lassign $entry gate iterm old_net
    dict set sram_of $gate [[$iterm getInst] getName]
}
set late_srams [dict create]
foreach gate $sram_taps {
    if {[sram_arrival $gate] > $register_mean + $late_margin} {
        dict lappend late_srams [dict get $sram_of $gate] $gate
    }
}

proc worst_arrival {gates} {
    return [tcl::mathfunc::max {*}[lmap gate $gates {sram_arrival $gate}]]
}

set branch_master BUFx12_ASAP7_75t_SL
set sram_branches {}
dict for {sram gates} $late_srams {
    set xs {}
    set ys {}
    set own_delay 0.0
    set previous [dict create]
    foreach gate $gates {
        lassign [$gate getLocation] x y
        lappend xs $x
        lappend ys $y
        set own_delay [expr {max($own_delay, [dict get $own_delays $gate])}]
        dict set previous $gate [[$gate findITerm CLK] getNet]
    }
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set before [worst_arrival $gates]

    # Tree nets early enough on their own, nearest first
    set candidates {}
    foreach entry $tree_nets {
        lassign $entry net driver
        if {[dict get $net_arrival [$net getName]] + $own_delay < $register_mean} {
            lassign [$driver getLocation] x y
            lappend candidates [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $net $driver]
        }
    }
    set candidates [lrange [lsort -integer -index 0 $candidates] 0 7]
    if {[llength $candidates] == 0} {
        error "no tree net early enough for a branch to $sram"
    }

    set branch ""
    set best ""
    foreach candidate $candidates {
        lassign $candidate distance net driver
        lassign [$driver getLocation] x y
        if {$branch eq ""} {
            set loads {}
            foreach gate $gates {
                set input [$gate findITerm CLK]
                $input disconnect
                $input connect $net
                lappend loads [pin_name $input]
            }
            set branch [sta::sta_to_db_inst [insert_buffer -load_pins $loads -buffer_cell $branch_master \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name sram_clock_branch]]
            [[$branch findITerm Y] getNet] setSigType CLOCK
        } else {
            set input [$branch findITerm A]
            $input disconnect
            $input connect $net
            $branch setLocation $x $y
        }
        estimate_parasitics -placement
        set worst [worst_arrival $gates]
        if {$best eq "" || $worst < [lindex $best 0]} {
            set best [list $worst $net $x $y $distance]
        }
        if {$worst <= $register_mean + $late_margin} {
            break
        }
    }
    lassign $best worst net x y distance
    if {$worst >= $before} {
        foreach gate $gates {
            set input [$gate findITerm CLK]
            $input disconnect
            $input connect [dict get $previous $gate]
        }
        set branch_net [[$branch findITerm Y] getNet]
        odb::dbInst_destroy $branch
        odb::dbNet_destroy $branch_net
        estimate_parasitics -placement
        puts [format "%s: no branch clocks it earlier than %.1f ps, left on its tap" $sram $before]
        continue
    }
    if {[[$branch findITerm A] getNet] ne $net} {
        set input [$branch findITerm A]
        $input disconnect
        $input connect $net
        $branch setLocation $x $y
        estimate_parasitics -placement
    }
    $branch setPlacementStatus PLACED
    lappend sram_branches $branch
    puts [format "%s: branch %s from %s (%.1f ps, %.1f um away) for %d gates, latest pin %.1f ps before, %.1f ps now" \
        $sram [$branch getName] [$net getName] [dict get $net_arrival [$net getName]] \
        [ord::dbu_to_microns $distance] [llength $gates] $before [worst_arrival $gates]]
}

# Delay buffers in front of early gates
set sram_delays {}
foreach gate $sram_taps {
    set input [$gate findITerm CLK]
    lassign [$gate getLocation] gate_x gate_y
    set at_sram [sram_arrival $gate]
    set added 0
    while {$at_sram < $register_mean - 10.0} {
        if {$added == 16} {
            error "[$gate getName] still [expr {$register_mean - $at_sram}] ps early after 16 delay buffers"
        }
        set delay [insert_buffer -load_pins [list [pin_name $input]] -buffer_cell BUFx2_ASAP7_75t_L \
            -location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]] \
            -buffer_name sram_clock_delay]
        set delay [sta::sta_to_db_inst $delay]
        [[$delay findITerm Y] getNet] setSigType CLOCK
        lappend sram_delays $delay
        set input [$delay findITerm A]
        estimate_parasitics -placement
        set at_sram [sram_arrival $gate]
        incr added
    }
    puts [format "%s on %s: %.1f ps before, %.1f ps now, %d delay buffers" [$gate getName] \
        [[$input getNet] getName] [dict get $before_taps $gate] $at_sram $added]
}
foreach delay [concat $sram_delays $sram_branches] {
    $delay setDoNotTouch true
}
legalize
estimate_parasitics -placement

# Scan clock balance
# In the shift mode every register takes scan_clk through the mux of its own
# tree, and the core tree is longer than the transmit tree. The transmit
# outputs keep their hold check against the mean scan_clk arrival, so the
# transmit mux gets a chain of buffers on its scan_clk pin, beside it, until
# its registers' mean arrival at SS reaches that of the latest tree. The lane
# trees are left early. They drive no outputs, their chains pass into the core
# through lockup latches, and the shift mode times no other path between the
# lanes and the core for hold. Balanced at this stage, where scan_clk's long
# wires are still estimated slow, they came out 250 ps after the core tree once
# routed, and their 288 input ports took 1,000 hold cells (release 1.1).
# Each balanced tree, the core tree too, is aimed 40 ps after the latest
# tree's mean. Aimed at that mean, the transmit outputs missed hold at FF in
# this stage's estimate and took 490 hold cells that the routed design did not
# need (it met hold on them by 130 ps without them). Aimed 40 ps after it, the
# core mux also gets a buffer at its scan_clk pins, and this stage put in
# 1,224 hold cells in place of 2,233 (release 1.1, trial runs E and G).
set balance_lead 40.0
proc shift_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene shift_slow -digits 3 $pin]
    set head "(scan_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no scan_clk arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

# Mean over up to 200 of a tree's register clock pins
# The SRAM ports' gates are closed in this mode, so their pins take no clock.
proc shift_mean {clock} {
    set clock_pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend clock_pins $pin
        }
    }
    set step [expr {max(1, [llength $clock_pins] / 200)}]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $clock_pins]} {incr index $step} {
        set sum [expr {$sum + [shift_arrival [lindex $clock_pins $index]]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# scan_clk's nets up to the muxes are clock nets, estimated and routed as the
# trees are. Estimated as signal wires, scan_clk reached the core mux 200 ps
# later than after routing, and the balance put every lane tree 250 ps after
# the core tree.
proc scan_clock_nets {} {
    set nets {}
    set pending [list [[[ord::get_db_block] findBTerm scan_clk] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        $net setSigType CLOCK
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}
set scan_clock_nets [scan_clock_nets]
estimate_parasitics -placement

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [shift_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# The mux cell takes scan_clk on two of its pins, and a chain must delay both, or
# the early arrival keeps the short way.
set mux_pins [dict create]
set tree_delay [dict create]
set latest 0.0
dict for {clock mux} $clock_muxes {
    set scan_pins {}
    foreach iterm [$mux getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] in $scan_clock_nets} {
            lappend scan_pins "[$mux getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {[llength $scan_pins] == 0} {
        error "scan_clk does not reach the mux [$mux getName] of $clock"
    }
    set mean [shift_mean $clock]
    set at_mux [mean_arrival $scan_pins]
    dict set mux_pins $clock $scan_pins
    dict set tree_delay $clock [expr {$mean - $at_mux}]
    set latest [expr {max($latest, $mean)}]
    puts [format "shift mode, %-8s scan_clk at %s %.1f ps, registers' mean %.1f ps" $clock $scan_pins $at_mux $mean]
}

set delay_buffers 0
set delay_chain {}
dict for {clock scan_pins} $mux_pins {
    if {[string match rx* $clock]} {
        continue
    }
    set mux [dict get $clock_muxes $clock]
    lassign [$mux getLocation] mux_x mux_y
    set location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]]
    set loads $scan_pins
    set mean [expr {[mean_arrival $scan_pins] + [dict get $tree_delay $clock]}]
    set added 0
    # A buffer adds about 16 ps at SS, and the chain stops within half a buffer.
    set half_buffer 8.0
    while {$mean < $latest + $balance_lead - $half_buffer} {
        if {$added == 40} {
            error "$clock is still [expr {$latest + $balance_lead - $mean}] ps early after 40 delay buffers"
        }
        set buffer [insert_buffer -load_pins $loads -load_pins_on_diff_nets -buffer_cell BUFx2_ASAP7_75t_L \
            -location $location -buffer_name scan_clock_delay]
        lappend delay_chain $buffer
        estimate_parasitics -placement
        set loads [list "[get_full_name $buffer]/A"]
        set before $mean
        set mean [expr {[mean_arrival $scan_pins] + [dict get $tree_delay $clock]}]
        set half_buffer [expr {max(1.0, ($mean - $before) / 2.0)}]
        incr added
    }
    incr delay_buffers $added
    puts [format "shift mode, %-8s %2d delay buffers, registers' mean now %.1f ps against %.1f" \
        $clock $added $mean [expr {$latest + $balance_lead}]]
}
foreach buffer $delay_chain {
    set_dont_touch $buffer
}
scan_clock_nets
legalize

source [file dirname [info script]]/scan_order.tcl
estimate_parasitics -placement

proc report_trees {title} {
    puts "clock trees $title"
    report_register_latency
    foreach corner {slow fast} {
        report_clock_skew -corner $corner -digits 1
    }
    foreach corner {slow fast} {
        puts "$corner corner"
        report_checks -corner $corner -path_delay max -group_path_count 1 -format end -digits 1
        report_checks -corner $corner -path_delay min -group_path_count 1 -format end -digits 1
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}
report_trees "before repair"

# Repair
# Both corners and both modes are loaded, so setup and hold are repaired where
# each is worst.
# The hold margin of 10 ps covers the 4 to 6 ps by which flat sign-off timing
# has read hold worse than a block's own flow. The setup margin of 10 ps covers
# the 3 ps by which sign-off read a routed path worse than the flow, and what
# hold repair takes back.
repair_design
repair_setup cts_setup
repair_hold cts
legalize
check_placement

estimate_parasitics -placement
report_trees "after repair"
dict for {clock mux} $clock_muxes {
    puts [format "shift mode, %-8s registers' mean at SS %.1f ps" $clock [shift_mean $clock]]
}
report_design_area

set report $::env(RESULTS_DIR)/8_cts_timing.rpt
report_clock_latency -digits 1 > $report
report_clock_skew -digits 1 >> $report
with_output_to_variable latency_table {report_register_latency}
set channel [open $report a]
puts $channel $latency_table
close $channel
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
    report_checks -corner $corner -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
}

# Clock routing rule
# Every net of the core and transmit trees that drives no register or SRAM
# pin is routed at twice each layer's spacing and at its width, so that a wire
# routed beside it later moves the tree less. The layers' width tables allow
# no double width on M5 to M7. The tree builder's own rule is this one, but by
# default the builder gives it to the upper levels alone, and with -apply_ndr
# full to every tree, the lane trees in their bands too (295 nets in trial run
# B, of which 249 in the core and transmit trees). The nets that the taps and
# branches add need it as well.
proc nets_above_leaves {port} {
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen [dict create]
    set upper {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|OA222)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                set leaf 1
            }
        }
        if {!$leaf} {
            lappend upper $net
        }
    }
    return $upper
}

set clock_rule CTS_NDR_0
foreach port {core_clk pipe_tx_clk} {
    set nets [nets_above_leaves $port]
    set had 0
    foreach net $nets {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $clock_rule} {
            incr had
        }
        assign_ndr -ndr $clock_rule -net [$net getName]
    }
    puts "clock routing rule $clock_rule on [llength $nets] nets above the leaves of $port, $had of them from the tree builder"
}

global_connect
save_stage 8_cts
