# Outline settings of link_tracker_south, the derivative layout of release 1.5
# (Specification of link_tracker, section Derivative link_tracker_south). The
# same design as link_tracker, laid out for the PHY's lanes that come up from
# the chip's south edge.

# The netlist's top module, which names the layout
set design_name link_tracker_south

# Outline: 2:3, the long axis south to north, with link_tracker's margin, so
# the die is link_tracker's turned
set outline_aspect [expr {2.0 / 3.0}]
set outline_margin 1.08

# The released abstract's core, 700 rows of 2320 sites (die 127.440 x 191.160 um)
set outline_rows 700
set outline_sites 2320

# Edges: link_tracker's turned by 90 degrees counterclockwise, so its west
# edge faces south. The PIPE interface lies on the south edge (receive lanes in
# the east half with lane 0 eastmost, the transmit bus in the west half), the
# fabric channels on the north edge (request in the west half, completion in
# the east half), core_clk and core_rst_n at the middle of the west edge. The
# scan ports lie on the east edge, between the lane bands and the staging SRAMs
# (flow/pins.tcl). South and north pins take the vertical layers of the same
# pitch as link_tracker's west and east pins (M5 for M4, M7 for M6), west and
# east pins M4 for M5.
set pin_frame_turn 90
set pin_layer_map {M4 M5 M5 M4 M6 M7}

# Lane bands over their pins on the south edge, each across its lane's pin
# pitch (145 sites) and 133 rows (35.9 um) deep
set lane_band_edge south
set lane_band_depth_um 36.0

# SRAM plan (flow/macros.tcl): transmit region in the southwest corner; the
# replay pair north of it, pins east, with a strip at the west edge for the
# core clock root; the header pair at the north edge across the middle, pins
# west; the four staging banks stacked at the east edge, flush with the north
# edge, pins west, with one channel along them
set macro_plan pipe_south
set macro_settings {
    transmit_row 45.0
    replay_west_strip 10.0
    replay_channel 10.0
    regfile_channel 16.0
    below_header 20.0
}

# Scan chains: small domains in the order of their place along the PIPE edge
# (x, east to west, lane 0 first), then the core
set scan_domain_axis -x

# The same bump array as link_tracker's, on the rows and columns that fall on
# this outline
set bump_rows_um {20.0 60.0 100.0 140.0 180.0}
set bump_first_column_um 8.0
set bump_column_pitch_um 43.2
set bump_columns 3
