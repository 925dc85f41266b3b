# Scan chains stitched by location after a first global placement
source [file dirname [info script]]/stage.tcl
load_stage 5_spares

global_placement -density 0.65

source [file dirname [info script]]/scan_common.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set flops_of_domain [flops_by_domain]

# Order by location
# Within a domain the flops are taken in a serpentine over 8 um stripes, west
# to east and back.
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

set sequence {}
foreach domain [domain_order $flops_of_domain] {
    set insts [dict get $flops_of_domain $domain]
    puts [format "domain %-20s %6d flops" $domain [llength $insts]]
    foreach inst [ends_clear [serpentine $insts]] {
        lappend sequence [list $inst $domain 0]
    }
}
set chains [cut_chains $sequence]

# Stitch
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set hold_master [$db findMaster HB4xp67_ASAP7_75t_L]
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [lindex $chains $chain]

    # Chain head
    # The tester drives scan_in with no hold margin against scan_clk at the
    # clock muxes, and sign-off read the first flop of a chain 1 ps short of
    # hold at the fast corner (run 09). A delay cell beside that flop gives it
    # about 30 ps at the fast corner and leaves the port's own buffer strong.
    # It is kept from the repairs, which would otherwise size it up.
    set hold_cell [odb::dbInst_create $block $hold_master "scan_in_hold_$chain"]
    [$hold_cell findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]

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
    [$buffer findITerm Y] connect $port_net

    incr lockups [stitch_chain $chain $hold_cell $buffer $flops]
    $hold_cell setDoNotTouch true
    puts [format "chain %2d: %3d flops, from %s to %s" $chain [llength $flops] \
        [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
}
puts "scan chains: $scan_chain_count, [llength $sequence] flops, $lockups lockup latches"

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
