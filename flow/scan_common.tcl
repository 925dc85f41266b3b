# Scan chain helpers shared by the stitch after placement and the order after the clock tree

set scan_chain_count 32
set scan_chain_limit 500
set scan_test_ports {scan_clk scan_mode scan_en}

# Clock domain of a clock net
# A clock pin is traced back to the functional clock ports that reach it,
# through the clock muxes and gates, leaving out the test ports. Clock gates
# are followed through their clock pin only, so an enable never adds a port.
set scan_domain_of_net [dict create]
proc net_domain {net} {
    global scan_domain_of_net scan_test_ports
    if {$net eq "NULL"} {
        return ""
    }
    set name [$net getName]
    if {[dict exists $scan_domain_of_net $name]} {
        return [dict get $scan_domain_of_net $name]
    }
    dict set scan_domain_of_net $name ""
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [lsearch $scan_test_ports [$bterm getName]] < 0} {
            lappend ports [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set inputs [list $clock_pin]
        } else {
            set inputs {}
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend inputs $input
                }
            }
        }
        foreach input $inputs {
            foreach port [split [net_domain [$input getNet]] +] {
                if {$port ne ""} {
                    lappend ports $port
                }
            }
        }
    }
    set domain [join [lsort -unique $ports] +]
    dict set scan_domain_of_net $name $domain
    return $domain
}

# Scan flops by clock domain
proc flops_by_domain {} {
    global scan_chain_count scan_chain_limit
    set flops_of_domain [dict create]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set domain [net_domain [[$inst findITerm CLK] getNet]]
        if {$domain eq ""} {
            error "no functional clock reaches [$inst getName]"
        }
        dict lappend flops_of_domain $domain $inst
        incr count
    }
    if {$count > $scan_chain_count * $scan_chain_limit} {
        error "$count scan flops do not fit $scan_chain_count chains of $scan_chain_limit"
    }
    return $flops_of_domain
}

# Mean place of a domain's flops along the settings' scan axis: y (south to
# north) or -x (east to west)
proc centroid_along {insts} {
    switch $::scan_domain_axis {
        y { set index 1; set sign 1.0 }
        -x { set index 0; set sign -1.0 }
        default { error "scan domain axis $::scan_domain_axis is not planned" }
    }
    set sum 0.0
    foreach inst $insts {
        set sum [expr {$sum + [lindex [$inst getLocation] $index]}]
    }
    return [expr {$sign * $sum / [llength $insts]}]
}

# Small domains first in their order along the PIPE edge, so the lanes follow
# each other along it (up the west edge in link_tracker, westward along the
# south edge in link_tracker_south), then the largest domain.
proc domain_order {flops_of_domain} {
    set domains {}
    dict for {domain insts} $flops_of_domain {
        lappend domains [list $domain [llength $insts] [centroid_along $insts]]
    }
    set domains [lsort -integer -decreasing -index 1 $domains]
    set order [lmap entry [lsort -real -index 2 [lrange $domains 1 end]] {lindex $entry 0}]
    lappend order [lindex $domains 0 0]
    return $order
}

proc is_first_stage {inst} {
    return [string match {*stage1_q*} [$inst getName]]
}

# A domain's run must not end on the first stage of a synchronizer either,
# since a lockup latch into the next domain would then hang on it. The last
# flop of the run that is no first stage is moved to the end.
proc ends_clear {insts} {
    set last [expr {[llength $insts] - 1}]
    if {![is_first_stage [lindex $insts $last]]} {
        return $insts
    }
    for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
        if {![is_first_stage [lindex $insts $k]]} {
            set moved [lindex $insts $k]
            return [concat [lreplace $insts $k $k] [list $moved]]
        }
    }
    error "every flop of a domain is a synchronizer's first stage"
}

# Cut into chains
# The sequence of {inst domain} entries is cut into chains whose lengths differ
# by one at most. A chain never ends on the first stage of a synchronizer,
# because the scan output would then follow an asynchronous input. The last
# other flop of the same domain is moved to the end instead.
proc cut_chains {sequence} {
    global scan_chain_count
    set total [llength $sequence]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set length [expr {($total - $start) / ($scan_chain_count - $chain)}]
        lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
        incr start $length
    }
    return [lmap chain $chains {
        lassign [lindex $chain end] last domain
        if {[is_first_stage $last]} {
            for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
                lassign [lindex $chain $k] candidate candidate_domain
                if {$candidate_domain eq $domain && ![is_first_stage $candidate]} {
                    break
                }
            }
            if {$k < 0} {
                error "chain ending on [$last getName] has no other flop of $domain"
            }
            set moved [lindex $chain $k]
            set chain [concat [lreplace $chain $k $k] [list $moved]]
        }
        set chain
    }]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name "[$inst getName]_$pin"
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] $name]
        } elseif {[$net getITermCount] > 0 || [$net getBTermCount] > 0} {
            error "net $name is in use"
        }
        $iterm connect $net
    }
    return $net
}

# Stitch one chain
# Each entry is {inst domain lockup}. Each flop's scan input takes the output
# of the one before it. Where the domain changes, or the entry asks for it, a
# lockup latch clocked by the launching flop's clock holds the bit for half a
# cycle. It sits beside the launching flop, whose clock it takes, so that it
# does not stretch that clock's tree. A new tail buffer goes beside the last
# flop. Returns the number of latches.
proc stitch_chain {chain head_cell tail_cell entries {place_tail 1}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
    set head [lindex $entries 0 0]
    $head_cell setLocation {*}[$head getLocation]
    $head_cell setPlacementStatus PLACED
    set previous_net [output_net $head_cell Y]
    set previous_domain ""
    set lockups 0
    set index 0
    foreach entry $entries {
        lassign $entry inst domain lockup
        if {$previous_domain ne "" && ($domain ne $previous_domain || $lockup)} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$index"]
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous_net [output_net $latch Q]
            incr lockups
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [output_net $inst QN]
        set previous_domain $domain
        set previous_inst $inst
        incr index
    }
    [$tail_cell findITerm A] connect $previous_net
    if {$place_tail} {
        $tail_cell setLocation {*}[$previous_inst getLocation]
        $tail_cell setPlacementStatus PLACED
    }
    return $lockups
}
