# Clock tree insertion delay, skew and clock-path slew, one corner and mode a session
source [file join [file dirname [info script]] timing_setup.tcl]

set netlist [input_file NETLIST]
set spef [input_file SPEF]
set sdc [input_file SDC]
set corner $::env(CORNER)
set mode $::env(MODE)

# Insertion delay and skew limits in ps, by clock name
set tree_limits {
    core_clk {350 80}
    tx_clk   {350 80}
    rx*_clk  {200 80}
}

# Release target for the latest core_clk sink at SS, 15 ps inside the limit,
# so that a later metal change leaves the tree within it. CORE_TARGET_PS sets
# another figure, as the self-test does.
set core_target 335.0
if {[info exists ::env(CORE_TARGET_PS)] && $::env(CORE_TARGET_PS) ne ""} {
    set core_target $::env(CORE_TARGET_PS)
}
set functional_clocks {core_clk tx_clk rx0_clk rx1_clk rx2_clk rx3_clk rx4_clk rx5_clk rx6_clk rx7_clk}

# Design at this corner
read_timing_libraries $corner
read_verilog $netlist
link_design [design_top]
read_parasitics $spef

# Constraints
# set_max_transition is wrapped while the SDC is read, so that its clock-path
# limits can be measured pin by pin below.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global clock_slew_limits
    if {[lsearch -exact $args -clock_path] >= 0} {
        set objects [lindex $args end]
        set value [lindex [lsearch -all -inline -not -regexp [lrange $args 0 end-1] {^-}] 0]
        foreach clock [get_clocks $objects] {
            lappend clock_slew_limits [get_name $clock] $value
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $sdc
rename set_max_transition ""
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

proc has_clock {pin clock} {
    foreach found [get_property $pin clocks] {
        if {[get_name $found] eq $clock} {
            return 1
        }
    }
    return 0
}

proc sink_kind {pin} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    switch -glob $master {
        ICG*    { return gate }
        fake*   { return sram }
        DLL* -
        DHL*    { return latch }
        DFF* -
        SDF*    { return flop }
        default { return "" }
    }
}

# Walks a clock from its source through buffers, inverters and muxes to its
# sinks. A clock gate is a sink of the tree above it and the root of the one
# below. Returns the sinks and every pin passed.
proc trace_tree {clock} {
    set sinks {}
    set pins {}
    set nets {}
    # A source on a port has no net of its own here, so its net is found by name.
    foreach source [get_property [get_clocks $clock] sources] {
        lappend pins $source
        set net [get_nets -of_objects $source]
        if {$net eq "NULL" || $net eq ""} {
            set net [get_nets [get_full_name $source]]
        }
        lappend nets $net
    }
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            if {![has_clock $pin $clock]} {
                continue
            }
            lappend pins $pin
            set kind [sink_kind $pin]
            if {$kind eq "" && [get_property $pin is_register_clock]} {
                set kind flop
            }
            if {$kind in {flop latch} && ![get_property $pin is_register_clock]} {
                set kind ""
            }
            if {$kind ne ""} {
                lappend sinks $pin $kind
            }
            if {$kind eq "" || $kind eq "gate"} {
                foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                    if {[has_clock $output $clock]} {
                        lappend pins $output
                        lappend nets [get_nets -of_objects $output]
                    }
                }
            }
        }
    }
    return [list $sinks $pins]
}

# An SRAM clock pin's gate, the delay buffers in front of it, the tree net
# that they hang on and that net's depth in buffers below the root
proc driver_pin {pin} {
    set net [get_nets -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        return ""
    }
    return [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
}

proc sram_tap {pin} {
    set gate_output [driver_pin $pin]
    if {$gate_output eq ""} {
        error "no driver at [get_full_name $pin]"
    }
    set gate [get_cells -of_objects $gate_output]
    set gate_input [get_pins [get_full_name $gate]/CLK]
    set at_gate [get_property $gate_input arrival_max_rise]
    set delays 0
    set input $gate_input
    set driver [driver_pin $input]
    while {$driver ne "" && [string match sram_clock_delay* [get_full_name [get_cells -of_objects $driver]]]} {
        incr delays
        set input [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
        set driver [driver_pin $input]
    }
    if {$driver eq ""} {
        error "no tree net above [get_full_name $gate_input]"
    }
    set tap_net [get_full_name [get_nets -of_objects $input]]
    set tap_arrival [get_property $driver arrival_max_rise]
    set levels 0
    while {$driver ne "" && [string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
        incr levels
        set driver [driver_pin [get_pins [get_full_name [get_cells -of_objects $driver]]/A]]
    }
    return [list [get_full_name $pin] [get_property $pin arrival_max_rise] $at_gate $delays $levels \
        $tap_arrival $tap_net]
}

set misses 0
set trees [dict create]
foreach clock [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]] {
    dict set trees $clock [trace_tree $clock]
}

# Insertion delay and skew
if {$mode eq "func"} {
    foreach clock $functional_clocks {
        if {![dict exists $trees $clock]} {
            puts "clock $clock is not defined in $sdc"
            incr misses
        }
    }
    puts ""
    puts "Clock trees at $corner, mode $mode (ps)"
    puts [format "%-9s %6s %6s %5s %5s %8s %8s %6s %7s %5s  %s" clock flops latches gates srams \
        earliest latest skew "limit" skew result]
    set extremes {}
    set latest_sinks [dict create]
    dict for {clock tree} $trees {
        set limit ""
        foreach {pattern value} $tree_limits {
            if {[string match $pattern $clock]} {
                set limit $value
                break
            }
        }
        if {$limit eq ""} {
            continue
        }
        lassign $limit insertion_limit skew_limit
        set counts [dict create flop 0 latch 0 gate 0 sram 0]
        set ranges [dict create]
        set first ""
        set last ""
        foreach {pin kind} [lindex $tree 0] {
            dict incr counts $kind
            set arrival [get_property $pin arrival_max_rise]
            if {![dict exists $ranges $kind]} {
                dict set ranges $kind [list $arrival $arrival]
            }
            lassign [dict get $ranges $kind] low high
            dict set ranges $kind [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
            # A clock gate's clock pin is a node inside the tree, not a leaf: the
            # registers behind it are the sinks that insertion and skew count.
            if {$kind eq "gate"} {
                continue
            }
            if {$first eq "" || $arrival < [lindex $first 0]} {
                set first [list $arrival [get_full_name $pin]]
            }
            if {$last eq "" || $arrival > [lindex $last 0]} {
                set last [list $arrival [get_full_name $pin]]
            }
        }
        if {$first eq ""} {
            puts "$clock reaches no sink"
            incr misses
            continue
        }
        set earliest [lindex $first 0]
        set latest [lindex $last 0]
        set skew [expr {$latest - $earliest}]
        set result pass
        if {$latest > $insertion_limit || $skew > $skew_limit} {
            set result FAIL
            incr misses
        }
        puts [format "%-9s %6d %6d %5d %5d %8.1f %8.1f %6.1f %7d %5d  %s" $clock \
            [dict get $counts flop] [dict get $counts latch] [dict get $counts gate] [dict get $counts sram] \
            $earliest $latest $skew $insertion_limit $skew_limit $result]
        set by_kind [lmap {kind range} $ranges {format "%s %.1f to %.1f" $kind {*}$range}]
        lappend extremes "$clock: [join $by_kind {, }]; earliest [lindex $first 1], latest [lindex $last 1]"
        dict set latest_sinks $clock $last
    }
    puts [join $extremes \n]

    # SRAM clock pins and their taps
    # Each SRAM clock pin has a gate of its own, which hangs on a tree net,
    # directly or behind delay buffers. The tap is that tree net, counted in
    # buffers from the root mux, and its arrival is taken at its driver.
    dict for {clock tree} $trees {
        set rows {}
        foreach {pin kind} [lindex $tree 0] {
            if {$kind eq "sram"} {
                lappend rows [sram_tap $pin]
            }
        }
        if {[llength $rows] == 0} {
            continue
        }
        puts ""
        puts "SRAM clock pins of $clock at $corner, mode $mode (ps)"
        puts [format "%8s %8s %7s %6s %6s %8s  %s" arrival "at gate" "gate" delays levels "tap" "pin, tap net"]
        foreach row [lsort -real -decreasing -index 1 $rows] {
            lassign $row pin arrival at_gate delays levels tap_arrival tap_net
            puts [format "%8.1f %8.1f %7.1f %6d %6d %8.1f  %s, %s" $arrival $at_gate [expr {$arrival - $at_gate}] \
                $delays $levels $tap_arrival $pin $tap_net]
        }
    }

    # Release target
    if {$corner eq "SS"} {
        puts ""
        if {![dict exists $latest_sinks core_clk]} {
            puts "release target: no core_clk figure to hold to $core_target ps"
            incr misses
        } else {
            lassign [dict get $latest_sinks core_clk] latest pin
            set result pass
            if {$latest > $core_target} {
                set result "FAIL, above the release target"
                incr misses
            }
            puts [format "release target: core_clk latest %.1f ps against %.1f ps at %s, %s" \
                $latest $core_target $pin $result]
        }
    }
}

# Clock-path slew
puts ""
if {[llength $clock_slew_limits] == 0} {
    puts "the SDC sets no clock-path transition limit, so clock-path slew is not measured"
} else {
    puts "Clock-path slew at $corner, mode $mode (ps)"
    puts [format "%-9s %6s %8s %6s %6s  %s" clock pins worst "limit" over result]
    foreach {clock slew_limit} $clock_slew_limits {
        if {![dict exists $trees $clock]} {
            continue
        }
        set pins [lindex [dict get $trees $clock] 1]
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach pin $pins {
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $slew_limit} {
                incr over
            }
        }
        set result pass
        if {$over > 0} {
            set result "FAIL at $worst_pin"
            incr misses
        }
        puts [format "%-9s %6d %8.1f %6.1f %6d  %s" $clock [llength $pins] $worst $slew_limit $over $result]
    }
}

puts ""
if {$misses > 0} {
    puts "CLOCK TREE REPORT FAIL: $corner $mode, $misses misses"
    exit 1
}
puts "CLOCK TREE REPORT PASS: $corner $mode"
