# link_tracker functional mode (ps, fF)

set lanes {0 1 2 3 4 5 6 7}

# core clock
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# receive lane clocks
# 500 MHz plus 300 ppm, so the fastest lane sets the period.
foreach lane $lanes {
    create_clock -name rx${lane}_clk -period 1999 [get_ports pipe_rx${lane}_clk]
    set_clock_uncertainty -setup 60 [get_clocks rx${lane}_clk]
    set_clock_uncertainty -hold 8 [get_clocks rx${lane}_clk]
}

# transmit clock
create_clock -name tx_clk -period 2000 [get_ports pipe_tx_clk]
set_clock_uncertainty -setup 60 [get_clocks tx_clk]
set_clock_uncertainty -hold 8 [get_clocks tx_clk]

# mode select
# Scan is off in this mode. Every clock mux passes its functional clock and every
# scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# receive lanes, against their own clock at the pin
foreach lane $lanes {
    set lane_inputs [get_ports [list pipe_rx${lane}_data* pipe_rx${lane}_data_valid pipe_rx${lane}_start_block pipe_rx${lane}_sync_header*]]
    set_input_delay -clock rx${lane}_clk -max 1000 $lane_inputs
    set_input_delay -clock rx${lane}_clk -min 250 $lane_inputs
}

# transmit bus, against tx_clk at the pin
set transmit_outputs [get_ports {pipe_tx_data* pipe_tx_data_valid pipe_tx_start_block pipe_tx_sync_header*}]
set_output_delay -clock tx_clk -max 800 $transmit_outputs
set_output_delay -clock tx_clk -min 0 $transmit_outputs

# fabric channels, against the mean core clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_inputs [get_ports {fab_req_valid fab_req_header* fab_req_data* fab_req_last fab_cpl_ready}]
set fabric_outputs [get_ports {fab_req_ready fab_cpl_valid fab_cpl_header* fab_cpl_data* fab_cpl_last fab_link_up}]
set_input_delay {*}$core_outside -max 560 $fabric_inputs
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set_output_delay {*}$core_outside -max 625 $fabric_outputs
set_output_delay {*}$core_outside -min 0 $fabric_outputs

# asynchronous resets
# Each reset pin feeds only the first stage of its domain's reset synchronizer.
# The input delays place the edge among the other pins of the domain, and the
# bound keeps the wire to the synchronizer short. Hold means nothing on an
# asynchronous edge.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
foreach lane $lanes {
    set_input_delay -clock rx${lane}_clk -max 1000 [get_ports pipe_rx${lane}_rst_n]
    set_input_delay -clock rx${lane}_clk -min 250 [get_ports pipe_rx${lane}_rst_n]
}
set_input_delay -clock tx_clk 0 [get_ports pipe_tx_rst_n]
set reset_inputs [get_ports {core_rst_n pipe_rx*_rst_n pipe_tx_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# scan ports
# Scan is idle in this mode, and the board holds scan_clk and scan_in low.
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_in*]
# The chain outputs show functional flops here and nothing reads them. They are
# bounded like an asynchronous port, so that no endpoint is left untimed; the
# output delay only gives each port a reference, since the bound replaces it.
set_output_delay 0 -clock core_clk [get_ports scan_out*]
set_max_delay 1250 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Gray pointers
# Every pointer bit crosses to the far clock through a two-flop synchronizer.
# The bound makes each code reach the far side before the next one leaves, even
# from the 800 MHz side, with room for the spread between bits.
set gray_pointers [get_pins -hierarchical *_gray_q*/CLK]
set first_stages [get_pins -hierarchical *stage1_q*/D]
set_max_delay 600 -ignore_clock_latency -from $gray_pointers -to $first_stages
set_false_path -hold -from $gray_pointers -to $first_stages

# other synchronized signals
# Reset handshakes and status flags cross through the same synchronizers. Each is
# held until the far side answers, so the pointers' bound serves them too. The
# sources are taken by launching clock, which leaves out the receiver's own clear.
set clock_names {core_clk rx0_clk rx1_clk rx2_clk rx3_clk rx4_clk rx5_clk rx6_clk rx7_clk tx_clk}
foreach clock $clock_names {
    set receivers {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[string match *stage1_q*/D [get_full_name $pin]]} {
            lappend receivers $pin
        }
    }
    set senders [get_clocks [lsearch -all -inline -exact -not $clock_names $clock]]
    set_max_delay 600 -ignore_clock_latency -from $senders -to $receivers
    set_false_path -hold -from $senders -to $receivers
}

# elastic-buffer words
# A word is read by the core only after the write pointer that covers it has
# passed its synchronizer, so it has two core cycles to settle. The bound of one
# cycle keeps the other one spare.
set buffer_words [get_pins -hierarchical *buffer_q*/CLK]
set_max_delay 1250 -ignore_clock_latency -from $buffer_words -to [get_clocks core_clk]
set_false_path -hold -from $buffer_words -to [get_clocks core_clk]

# transmit FIFO words
# Read in tx only after the core's write pointer has passed its synchronizer,
# bounded as the elastic-buffer words.
set fifo_words [get_pins -hierarchical *fifo_q*/CLK]
set_max_delay 1250 -ignore_clock_latency -from $fifo_words -to [get_clocks tx_clk]
set_false_path -hold -from $fifo_words -to [get_clocks tx_clk]

# scan lockup latches
# The latches exist from scan stitching on, so synthesis finds none.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
    # Where a chain passes from one clock domain to the next, its lockup latch
    # runs on the launching clock and feeds a scan input of the next domain, so
    # each latch starts a crossing. scan_en = 0 deselects every scan input in
    # this mode and the latch output is never captured. The bound of one core
    # cycle keeps these endpoints timed, and hold means nothing on them.
    # Proof: make scan-proof (tests/formal/scan_paths.mk) follows each lockup
    # latch's output through buffers and inverters and fails on any load but
    # a scan input, and shows that no SI pin reaches a flop's next state with
    # scan_en at 0.
    set_max_delay 1250 -ignore_clock_latency -from $lockup_latches
    set_false_path -hold -from $lockup_latches
}

# scan inputs
# With scan_en held at 0 the scan flop's function is QN = !D, so a change at
# SI cannot reach the stored state in this mode: its hold check guards nothing.
# The cells' Liberty still carries an unconditional SI hold check, which would
# have repair pad every chain link with delay cells in the functional mode.
# Setup on SI stays timed, and the shift mode keeps both checks.
# Proof: make scan-proof (tests/formal/scan_paths.mk) shows that every SE pin
# follows scan_en through buffers alone and that no SI pin reaches a flop's
# next state with scan_en at 0.
set scan_inputs [get_pins -quiet -hierarchical */SI]
if {[llength $scan_inputs] > 0} {
    set_false_path -hold -to $scan_inputs
}
