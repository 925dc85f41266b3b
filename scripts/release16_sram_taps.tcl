# Core clock at every SRAM clock pin at SS, with the path up the tree from its gate

source [file join [file dirname [info script]] timing_setup.tcl]

set netlist [input_file NETLIST]
set spef [input_file SPEF]
set sdc [input_file SDC]

read_timing_libraries SS
read_verilog $netlist
link_design [design_top]
read_parasitics $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# One line a stage, from the pin up to the root: cell, input pin arrival, fanout
proc driver_of {pin} {
    set net [get_nets -of_objects $pin]
    if {$net eq "NULL" || $net eq ""} {
        return ""
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return $driver
    }
    return ""
}

proc clock_input {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {$name in {A CLK I0 I1 S}} {
            if {[llength [get_property $pin clocks]] > 0 && [get_property $pin arrival_max_rise] ne ""} {
                if {$name ne "S"} {
                    return $pin
                }
            }
        }
    }
    return ""
}

set srams [get_cells -hierarchical -filter "ref_name =~ fake*"]
if {[llength $srams] != 8} {
    error "found [llength $srams] SRAMs, expected 8"
}
foreach sram $srams {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni {clk wclk rclk}} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set stages {}
        set current $pin
        for {set depth 0} {$depth < 40} {incr depth} {
            set driver [driver_of $current]
            if {$driver eq ""} {
                break
            }
            set cell [get_cells -of_objects $driver]
            set fanout [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]]
            set input [clock_input $cell]
            if {$input eq ""} {
                lappend stages [format "%s %s out %.1f fanout %d" [get_full_name $cell] \
                    [get_property $cell ref_name] [get_property $driver arrival_max_rise] $fanout]
                break
            }
            lappend stages [format "%s %s in %.1f out %.1f fanout %d" [get_full_name $cell] \
                [get_property $cell ref_name] [get_property $input arrival_max_rise] \
                [get_property $driver arrival_max_rise] $fanout]
            set current $input
        }
        puts [format "SRAMPIN %s %.1f" [get_full_name $pin] $arrival]
        foreach stage $stages {
            puts "STAGE $stage"
        }
    }
}
puts "SRAM TAPS DONE"
