# Scan chains ordered again after the clock trees, sourced by the clock tree stage
source [file dirname [info script]]/scan_common.tcl

set block [ord::get_db_block]

# Take the chains apart
# Every scan input is freed and the lockup latches go. The chain heads' delay
# cells and the buffers that drive the scan_out ports stay and are hung on the
# new chains. Buffers left without loads, such as those that the placement's
# repair put on chain links, go too.
set head_cells {}
set tail_cells {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set head [$block findInst scan_in_hold_$chain]
    set tail NULL
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set tail [$iterm getInst]
        }
    }
    if {$head eq "NULL" || $tail eq "NULL" || [$tail findITerm A] eq "NULL"} {
        error "chain $chain has no head delay cell or no buffer at its scan_out port"
    }
    $head setDoNotTouch false
    [$tail findITerm A] disconnect
    lappend head_cells $head
    lappend tail_cells $tail
}
set latch_nets {}
set old_lockups 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        [$inst findITerm SI] disconnect
    } elseif {[string match scan_lockup_* [$inst getName]]} {
        lappend latch_nets [[$inst findITerm Q] getNet]
        odb::dbInst_destroy $inst
        incr old_lockups
    }
}
foreach net $latch_nets {
    if {$net ne "NULL" && [$net getITermCount] == 0} {
        odb::dbNet_destroy $net
    }
}
set dropped 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]
            || [string match scan_in_hold_* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || ([$net getITermCount] == 1 && [$net getBTermCount] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr dropped
            set changed 1
        }
    }
}
puts "chains taken apart: $old_lockups lockup latches and $dropped link buffers removed"

# Walk of each tree
# A tree is walked from its mux, and each net's flops are taken before its
# branches. Each branch is finished before the next, so consecutive flops
# share a leaf net wherever they can and a change of leaf is mostly between
# neighbouring branches. On a net the flops go from the farthest from its
# driver to the nearest, so that a hop's capturing flop takes the clock no
# later than its launching flop. The branches are taken nearest first from
# wherever the walk stands.
set walk {}
set cursor {0 0}
proc nearest_order {insts} {
    global cursor
    set order {}
    while {[llength $insts] > 0} {
        lassign $cursor cursor_x cursor_y
        set best 0
        set best_distance ""
        set index 0
        foreach inst $insts {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $cursor_x) + abs($y - $cursor_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $insts $best]
        lappend order $inst
        set cursor [$inst getLocation]
        set insts [lreplace $insts $best $best]
    }
    return $order
}
proc walk_tree {net path} {
    global walk
    lappend path [$net getName]
    set flops {}
    set branches [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "CLK"} {
            lappend flops $inst
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            dict set branches $inst GCLK
        } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
            dict set branches $inst Y
        }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    lassign [$driver getLocation] driver_x driver_y
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend keyed [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $inst]
    }
    foreach entry [lsort -integer -decreasing -index 0 $keyed] {
        lappend walk [list [lindex $entry 1] $path]
        set ::cursor [[lindex $entry 1] getLocation]
    }
    foreach inst [nearest_order [dict keys $branches]] {
        walk_tree [[$inst findITerm [dict get $branches $inst]] getNet] $path
    }
}

# Levels of the tree that two flops do not share
proc unshared_levels {path_a path_b} {
    set shared 0
    foreach a $path_a b $path_b {
        if {$a ne $b} {
            break
        }
        incr shared
    }
    return [expr {max([llength $path_a], [llength $path_b]) - $shared}]
}

set flops_of_domain [flops_by_domain]
set sequence {}
foreach domain [domain_order $flops_of_domain] {
    if {[string first + $domain] >= 0} {
        error "flops clocked from more than one port: $domain"
    }
    set mux [clock_mux_of $domain]
    set walk {}
    walk_tree [[$mux findITerm Y] getNet] {}
    set expected [lsort [lmap inst [dict get $flops_of_domain $domain] {$inst getName}]]
    if {[lsort [lmap entry $walk {[lindex $entry 0] getName}]] ne $expected} {
        error "the walk of the $domain tree does not meet its [llength $expected] flops exactly"
    }
    set path_of [dict create]
    foreach entry $walk {
        dict set path_of [lindex $entry 0] [lindex $entry 1]
    }
    set leaves [llength [lsort -unique [lmap entry $walk {lindex $entry 1 end}]]]
    puts [format "domain %-20s %6d flops on %4d leaf nets" $domain [llength $walk] $leaves]
    foreach inst [ends_clear [lmap entry $walk {lindex $entry 0}]] {
        lappend sequence [list $inst $domain 0 [dict get $path_of $inst]]
    }
}
set chains [cut_chains $sequence]

# Lockup latches inside a domain
# A hop whose two flops part more than this many levels up the tree sees
# enough of the tree's spread under OCV to need several hold cells, so it gets
# a latch instead, which gives it half a shift period. A synchronizer's first
# stage gets none behind it, since it must feed one flop and nothing else.
set lockup_levels 3
set hops [dict create]
set chains [lmap chain $chains {
    set previous ""
    lmap entry $chain {
        lassign $entry inst domain lockup path
        set levels 0
        if {$previous ne "" && [lindex $previous 1] eq $domain} {
            set levels [unshared_levels [lindex $previous 3] $path]
        } elseif {$previous ne ""} {
            set levels domain
        }
        dict incr hops $levels
        set previous_entry $previous
        set previous $entry
        list $inst $domain [expr {$levels ne "domain" && $levels >= $lockup_levels
            && ![is_first_stage [lindex $previous_entry 0]]}] $path
    }
}]
puts "hops by levels of the tree not shared: [lsort -stride 2 -index 0 $hops]"

# Stitch
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set head [lindex $head_cells $chain]
    incr lockups [stitch_chain $chain $head [lindex $tail_cells $chain] [lindex $chains $chain] 0]
    $head setDoNotTouch true
}
puts "scan chains ordered after the trees: [llength $sequence] flops, $lockups lockup latches"
legalize
