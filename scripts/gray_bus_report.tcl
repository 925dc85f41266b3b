# Gray bus delay and spread, and buffer words to their read registers, at SS
source [file join [file dirname [info script]] timing_setup.tcl]

set netlist [input_file NETLIST]
set spef [input_file SPEF]
set sdc [input_file SDC]

set bit_limit 600.0
set spread_limit 100.0
set word_limit 1250.0
set pointer_bits 4

# Pointer buses of the design, each of which must be found
set expected_pointers {u_transmit_fifo.wr_ptr_gray_q u_transmit_fifo.rd_ptr_gray_q}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend expected_pointers "g_lane\[$lane\].u_lane_receiver.wr_ptr_gray_q" \
        "g_lane\[$lane\].u_elastic_reader.rd_ptr_gray_q"
}

# Design at the slow corner
read_timing_libraries SS
read_verilog $netlist
link_design [design_top]
read_parasitics $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc clock_names {pin} {
    return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# Register name without its bit index and the synthesis suffix
proc bus_of {pin} {
    set name [get_full_name [get_cells -of_objects $pin]]
    regsub {\$.*$} $name "" name
    regsub {\[[0-9]+\]$} $name "" name
    return $name
}

proc clock_pin_of {pin} {
    return [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
}

# Delay of the worst path, counted from the launching clock pin, and whether
# a set_max_delay bounds it. A path that only a clock check or nothing at all
# constrains is unbounded.
proc path_delay {from to} {
    set ends [find_timing_paths -from $from -to $to -path_delay max]
    if {[llength $ends] == 0} {
        return [list "" none]
    }
    set end [lindex $ends 0]
    set delay [ps [expr {[$end data_arrival_time] - [$end source_clk_latency]}]]
    return [list $delay [expr {[$end is_path_delay] ? "bound" : "clock"}]]
}

# Crossing bits
# Each synchronizer's first stage is traced back to the registers that feed it
# from another clock. Its own clock's fan-in is the synchronous clear.
set bits [dict create]
set first_stages [get_pins -hierarchical *stage1_q*/D]
if {[llength $first_stages] == 0} {
    error "no synchronizer first stage (*stage1_q*) in $netlist"
}
foreach stage $first_stages {
    set capture_clock_pin [clock_pin_of $stage]
    set capture_clocks [clock_names $capture_clock_pin]
    foreach start [get_fanin -to $stage -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            continue
        }
        set launch_clock_pin [clock_pin_of $start]
        set launch_clocks [clock_names $launch_clock_pin]
        if {[llength $launch_clocks] == 0 || $launch_clocks eq $capture_clocks} {
            continue
        }
        lassign [path_delay $launch_clock_pin $stage] delay bound
        if {$bound ne "bound"} {
            puts "unbounded ($bound): [get_full_name $launch_clock_pin] to [get_full_name $stage]"
        }

        # Arrival at the first stage as its own clock sees it
        set arrival ""
        if {$delay ne ""} {
            set arrival [expr {[get_property $launch_clock_pin arrival_max_rise] + $delay
                               - [get_property $capture_clock_pin arrival_max_rise]}]
        }
        dict lappend bits [bus_of $start] \
            [list $delay $arrival [join $launch_clocks ,] [join $capture_clocks ,] $bound]
    }
}

# Gray registers that reach no synchronizer
set gray_registers [get_pins -hierarchical *_gray_q*/CLK]
foreach register $gray_registers {
    if {![dict exists $bits [bus_of $register]]} {
        error "[get_full_name $register] reaches no synchronizer first stage"
    }
}

# Bus table
set misses 0
puts ""
puts "$netlist with $spef at SS"
puts [format "%-56s %4s %-9s %-9s %9s %9s  %s" "Gray bus or flag" bits from to "worst ps" "spread ps" result]
foreach bus [lsort -dictionary [dict keys $bits]] {
    set rows [dict get $bits $bus]
    set bounded [lsearch -all -inline -exact -index 4 $rows bound]
    set unbounded [expr {[llength $rows] - [llength $bounded]}]
    set worst 0.0
    set spread 0.0
    if {[llength $bounded] > 0} {
        set delays [lmap row $bounded {lindex $row 0}]
        set arrivals [lmap row $bounded {lindex $row 1}]
        set worst [tcl::mathfunc::max {*}$delays]
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    }
    set result pass
    if {$unbounded > 0} {
        set result "FAIL ($unbounded bits unbounded)"
        incr misses
    } elseif {$worst > $bit_limit || $spread > $spread_limit} {
        set result FAIL
        incr misses
    }
    puts [format "%-56s %4d %-9s %-9s %9.1f %9.1f  %s" $bus [llength $rows] \
        [lindex $rows 0 2] [lindex $rows 0 3] $worst $spread $result]
}
puts [format "limits: %.0f ps a bit, %.0f ps spread in a bus" $bit_limit $spread_limit]
foreach bus $expected_pointers {
    if {![dict exists $bits $bus]} {
        puts "missing Gray pointer bus $bus"
        incr misses
    } elseif {[llength [dict get $bits $bus]] != $pointer_bits} {
        puts "Gray pointer bus $bus has [llength [dict get $bits $bus]] bits, expected $pointer_bits"
        incr misses
    }
}

# Buffer words to their read registers
puts ""
puts [format "%-56s %5s %-9s %9s  %s" "Buffer words" words to "worst ps" result]
set word_groups 0
foreach {pattern read_clock} {*buffer_q* core_clk *fifo_q* tx_clk} {
    set groups [dict create]
    foreach pin [get_pins -hierarchical $pattern/CLK] {
        set name [get_full_name [get_cells -of_objects $pin]]
        dict lappend groups [regsub {\.g_entry\[[0-9]+\]\..*$} $name ""] $pin
    }
    if {[dict size $groups] == 0} {
        puts "no $pattern registers"
        incr misses
    }
    foreach group [lsort -dictionary [dict keys $groups]] {
        set pins [dict get $groups $group]
        lassign [path_delay $pins [get_clocks $read_clock]] worst bound
        set result pass
        if {$worst eq ""} {
            set worst -1
            set result "FAIL (no path)"
            incr misses
        } elseif {$bound ne "bound"} {
            set result "FAIL (unbounded)"
            incr misses
        } elseif {$worst > $word_limit} {
            set result FAIL
            incr misses
        }
        puts [format "%-56s %5d %-9s %9.1f  %s" "$group [string trim $pattern *]" [llength $pins] $read_clock $worst $result]
        incr word_groups
    }
}
puts [format "limit: %.0f ps" $word_limit]

puts ""
if {$misses > 0} {
    puts "GRAY BUS REPORT FAIL: $misses misses"
    exit 1
}
puts "GRAY BUS REPORT PASS: [dict size $bits] buses and flags ([llength $expected_pointers] pointer buses), $word_groups word groups"
