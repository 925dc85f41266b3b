# Timing model of the block read back in a chip-side wrapper, at one corner
source [file join [file dirname [info script]] timing_setup.tcl]

set corner $::env(CORNER)
set top [design_top]
set liberty [input_file LIBERTY]
set wrapper [input_file WRAPPER]
set misses 0

proc miss {message} {
    puts "miss: $message"
    incr ::misses
}

# Libraries and the wrapper
# Warnings while reading and linking are misses, since a pin that the model
# lacks only warns and leaves a black box or an open connection.
read_timing_libraries $corner
sta::redirect_string_begin
read_liberty $liberty
read_verilog $wrapper
set linked [link_design ${top}_chip]
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
    puts $messages
    miss "reading $liberty and the wrapper gave warnings"
}
if {!$linked} {
    puts "LIBERTY READBACK FAIL: ${top}_chip does not link against $liberty"
    exit 1
}
set block [get_cells u_block]
set model [get_lib_cells -quiet -of_objects $block]
if {$model eq "" || ![string match */$top [get_full_name $model]]} {
    miss "u_block is not bound to a Liberty cell $top"
} else {
    puts "u_block bound to [get_full_name $model]"
}
set unmatched 0
foreach port [get_ports *] {
    set pin [get_pins -quiet u_block/[get_name $port]]
    if {$pin eq "" || [get_nets -quiet -of_objects $pin] eq ""} {
        incr unmatched
        if {$unmatched <= 10} {
            puts "port [get_name $port] reaches no pin of the model"
        }
    }
}
if {$unmatched > 0} {
    miss "$unmatched wrapper ports reach no pin of the model"
}
set open_pins {}
foreach pin [get_pins u_block/*] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
        lappend open_pins [get_name $pin]
    }
}
if {[llength $open_pins] > 0} {
    miss "[llength $open_pins] pins of the model have no wrapper port: [lrange $open_pins 0 9]"
}
puts "[llength [get_ports *]] wrapper ports on [llength [get_pins u_block/*]] model pins"

# Insertion delay of the core tree, from the model
# The fabric budgets count from the mean clock arrival at the block's
# registers. The model gives only the shortest and longest tree path, so the
# fabric's registers are clocked at the mean of the two.
proc clock_tree_path {liberty pin kind} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "no pin $pin in $liberty"
    }
    set arc [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if {$arc < 0 || ![regexp -start $arc {values\("([0-9.eE+-]+)} $text -> value]} {
        error "no ${kind}_clock_tree_path on $pin in $liberty"
    }
    return $value
}
set tree_min [clock_tree_path $liberty core_clk min]
set tree_max [clock_tree_path $liberty core_clk max]
set tree_mean [expr {($tree_min + $tree_max) / 2.0}]
puts [format "core tree in the model: %.1f to %.1f ps, fabric clocked at %.1f ps" $tree_min $tree_max $tree_mean]

# Clocks at the block's pins
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set lanes {0 1 2 3 4 5 6 7}
foreach lane $lanes {
    create_clock -name rx${lane}_clk -period 1999 [get_ports pipe_rx${lane}_clk]
    set_clock_uncertainty -setup 60 [get_clocks rx${lane}_clk]
    set_clock_uncertainty -hold 8 [get_clocks rx${lane}_clk]
}
create_clock -name tx_clk -period 2000 [get_ports pipe_tx_clk]
set_clock_uncertainty -setup 60 [get_clocks tx_clk]
set_clock_uncertainty -hold 8 [get_clocks tx_clk]

create_clock -name fabric_clk -period 1250
set_clock_latency -source $tree_mean [get_clocks fabric_clk]
set_clock_uncertainty -setup 35 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# The model's arcs already contain the block's own trees. With ideal clocks the
# timer adds the model's clock tree path on top of them (about 190 ps at SS),
# so the clocks are propagated, as at chip level after the tree is built.
set_propagated_clock [get_clocks {core_clk rx*_clk tx_clk}]

# Scan off, as in the functional model
set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk scan_in*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Receive lanes, from the lane clock at the pin
foreach lane $lanes {
    set lane_inputs [get_ports [list pipe_rx${lane}_data* pipe_rx${lane}_data_valid \
        pipe_rx${lane}_start_block pipe_rx${lane}_sync_header* pipe_rx${lane}_rst_n]]
    set_input_delay -clock rx${lane}_clk -max 1000 $lane_inputs
    set_input_delay -clock rx${lane}_clk -min 250 $lane_inputs
}

# Transmit bus, against tx_clk at the pin
set transmit_outputs [get_ports {pipe_tx_data* pipe_tx_data_valid pipe_tx_start_block pipe_tx_sync_header*}]
set_output_delay -clock tx_clk -max 800 $transmit_outputs
set_output_delay -clock tx_clk -min 0 $transmit_outputs
set_input_delay -clock tx_clk 0 [get_ports pipe_tx_rst_n]

# Fabric channels
set fabric_inputs [get_ports {fab_req_valid fab_req_header* fab_req_data* fab_req_last fab_cpl_ready}]
set fabric_outputs [get_ports {fab_req_ready fab_cpl_valid fab_cpl_header* fab_cpl_data* fab_cpl_last fab_link_up}]
set_input_delay -clock fabric_clk -max 560 $fabric_inputs
set_input_delay -clock fabric_clk -min 0 $fabric_inputs
set_output_delay -clock fabric_clk -max 625 $fabric_outputs
set_output_delay -clock fabric_clk -min 0 $fabric_outputs
set_input_delay -clock core_clk 0 [get_ports core_rst_n]

# Chain outputs show flops of every domain in this mode and nothing reads
# them. They are bounded as the block bounds them, so that no endpoint is left
# untimed.
set_output_delay -clock core_clk 0 [get_ports scan_out*]
set_max_delay 1250 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Constraints complete
with_output_to_variable report {check_setup -verbose}
if {[string trim $report] ne ""} {
    puts [join [lrange [split [string trim $report] \n] 0 20] \n]
    miss "check_setup is not clean"
}

# Slack
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
foreach {check slack} [list setup $setup hold $hold] {
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        miss "no $check slack reported"
    } else {
        puts [format "worst %s slack %.1f ps" $check [sta::time_sta_ui $slack]]
    }
}

if {$misses > 0} {
    puts "LIBERTY READBACK FAIL: $misses misses in $liberty at $corner"
    exit 1
}
puts "LIBERTY READBACK PASS: $liberty at $corner"
