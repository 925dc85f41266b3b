# Scan chains stitched by location after a first global placement
source [file dirname [info script]]/stage.tcl
load_stage 5_pdn
create_lane_bands

global_placement -density 0.65

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 32
set chain_limit 500
set test_ports {scan_clk scan_mode scan_en}

# Clock domain of every scan flop
# Each clock pin is traced back to the functional clock ports that reach it,
# through the clock muxes and gates, leaving out the test ports. Clock gates
# are followed through their clock pin only, so an enable never adds a port.
set domain_of_net [dict create]
proc net_domain {net} {
    global domain_of_net test_ports
    if {$net eq "NULL"} {
        return ""
    }
    set name [$net getName]
    if {[dict exists $domain_of_net $name]} {
        return [dict get $domain_of_net $name]
    }
    dict set domain_of_net $name ""
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [lsearch $test_ports [$bterm getName]] < 0} {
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
    dict set domain_of_net $name $domain
    return $domain
}

set flops_of_domain [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [net_domain [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} {
        error "no functional clock reaches [$inst getName]"
    }
    dict lappend flops_of_domain $domain $inst
    incr flop_count
}
if {$flop_count > $chain_count * $chain_limit} {
    error "$flop_count scan flops do not fit $chain_count chains of $chain_limit"
}

# Order by location
# Within a domain the flops are taken in a serpentine over 8 um stripes, west
# to east and back. The small domains go first from south to north, so the
# lanes follow each other up the west edge, then the largest domain.
set stripe 8.0
proc serpentine {insts} {
    global stripe
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        set band [expr {int($y / $stripe)}]
        set along [expr {$band % 2 == 0 ? $x : -$x}]
        lappend keyed [list $band $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}
proc centroid_y {insts} {
    set sum 0.0
    foreach inst $insts {
        set sum [expr {$sum + [lindex [$inst getLocation] 1]}]
    }
    return [expr {$sum / [llength $insts]}]
}

set domains {}
dict for {domain insts} $flops_of_domain {
    lappend domains [list $domain [llength $insts] [centroid_y $insts]]
}
set domains [lsort -integer -decreasing -index 1 $domains]
set largest [lindex $domains 0 0]
set order [lmap entry [lsort -real -index 2 [lrange $domains 1 end]] {lindex $entry 0}]
lappend order $largest

# A domain's run must not end on the first stage of a synchronizer either,
# since a lockup latch into the next domain would then hang on it. The last
# flop of the run that is no first stage is moved to the end.
proc ends_clear {insts} {
    set last [expr {[llength $insts] - 1}]
    if {![string match {*stage1_q*} [[lindex $insts $last] getName]]} {
        return $insts
    }
    for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
        if {![string match {*stage1_q*} [[lindex $insts $k] getName]]} {
            set moved [lindex $insts $k]
            return [concat [lreplace $insts $k $k] [list $moved]]
        }
    }
    error "every flop of a domain is a synchronizer's first stage"
}

set sequence {}
foreach domain $order {
    set insts [dict get $flops_of_domain $domain]
    puts [format "domain %-20s %6d flops" $domain [llength $insts]]
    foreach inst [ends_clear [serpentine $insts]] {
        lappend sequence [list $inst $domain]
    }
}

# Cut into chains
# The sequence is cut into 32 chains whose lengths differ by one at most.
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {($flop_count - $start) / ($chain_count - $chain)}]
    lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length
}

# A chain never ends on the first stage of a synchronizer, because the scan
# output would then follow an asynchronous input. The last other flop of the
# same domain is moved to the end instead.
proc is_first_stage {inst} {
    return [string match {*stage1_q*} [$inst getName]]
}
set chains [lmap chain $chains {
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

# Stitch
# Each flop's scan input takes the output of the one before it. Where a chain
# passes from one clock domain to the next, a lockup latch clocked by the
# launching flop's clock holds the bit for half a cycle.
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set hold_master [$db findMaster HB4xp67_ASAP7_75t_L]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]

    # Chain head
    # The tester drives scan_in with no hold margin against scan_clk at the
    # clock muxes, and sign-off read the first flop of a chain 1 ps short of
    # hold at the fast corner (run 09). A delay cell beside that flop gives it
    # about 30 ps at the fast corner and leaves the port's own buffer strong.
    # It is kept from the repairs, which would otherwise size it up.
    set head [lindex $flops 0 0]
    set hold_cell [odb::dbInst_create $block $hold_master "scan_in_hold_$chain"]
    $hold_cell setLocation {*}[$head getLocation]
    $hold_cell setPlacementStatus PLACED
    [$hold_cell findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_net [output_net $hold_cell Y]
    set previous_domain ""
    set previous_clock NULL
    set index 0
    foreach entry $flops {
        lassign $entry inst domain
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            # Beside the launching flop, whose clock the latch takes, so that
            # the latch does not stretch that clock's tree to the next domain.
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$index"]
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect $previous_clock
            set previous_net [output_net $latch Q]
            incr lockups
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [output_net $inst QN]
        set previous_domain $domain
        set previous_clock [[$inst findITerm CLK] getNet]
        set previous_inst $inst
        incr index
    }

    # The scan output port is tied low in the RTL, so its driver is removed
    # and a buffer from the last flop takes its place.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set loads 0
            foreach output [$driver getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr loads
                }
            }
            if {$loads == 0} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation {*}[[lindex $flops end 0] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $port_net

    $hold_cell setDoNotTouch true
    puts [format "chain %2d: %3d flops, from %s to %s" $chain [llength $flops] \
        [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
}
puts "scan chains: $chain_count, $flop_count flops, $lockups lockup latches"

# Tie cells left with no load
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
}

global_connect
save_stage 6_stitched
