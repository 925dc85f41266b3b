# link_tracker scan shift mode (ps, fF)

# scan clock
# Every clock mux selects scan_clk here, so it is the only clock of the mode.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# mode select
# Every clock mux passes scan_clk, and every scan flop and clock gate shifts.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# functional clock ports
# The tester holds them low in this mode, as the board holds scan_clk low in the
# functional mode. Left free, each would reach the register clock pins as data
# through the clock mux.
set_case_analysis 0 [get_ports {core_clk pipe_rx*_clk pipe_tx_clk}]

# Resets
# The tester holds every reset pin high while it shifts, since a reset would
# clear the chains; their paths are timed in the functional mode.
set_case_analysis 1 [get_ports {core_rst_n pipe_rx*_rst_n pipe_tx_rst_n}]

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

# every port, against the mean scan_clk arrival at the registers
# The tester drives and samples every pin on scan_clk in this mode, resets included.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -max 5000 $tester_inputs
set_input_delay {*}$tester -min 0 $tester_inputs
set_output_delay {*}$tester -max 5000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

# Functional data inputs
# With scan_en held at 1 every scan flop stores SI, so a change at its D input
# cannot reach the stored state in this mode and D's hold check guards
# nothing. The cells' Liberty carries an unconditional hold check on D, which
# would have repair pad functional paths for the shift clock. Only paths from
# registers are cut: a path from a port keeps its hold check, as every clocked
# port must. Lockup latches keep their checks, since they are on the chains.
# Proof: make scan-proof (tests/formal/scan_paths.mk) shows that every SE pin
# follows scan_en through buffers alone and that no D pin reaches a flop's
# next state with scan_en at 1.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops] > 0} {
    set_false_path -hold -from [all_registers] -to [get_pins -of_objects $scan_flops -filter "name == D"]
}
