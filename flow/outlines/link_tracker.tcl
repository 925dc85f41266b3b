# Outline settings of link_tracker, the release 1.3 layout (Specification of
# link_tracker, section Floorplan). Every stage sources the settings of the
# layout that it builds (OUTLINE), and link_tracker_south.tcl holds the
# derivative's. The stages find the SRAMs, ports and clock roots by query;
# these are the figures and choices that differ between the two outlines.

# The netlist's top module, which names the layout
set design_name link_tracker

# Outline: width over height, and a margin of four rows and twenty sites
set outline_aspect 1.5
set outline_margin 1.08

# The released abstract's core, 464 rows of 3500 sites (die 191.160 x 127.440 um)
set outline_rows 464
set outline_sites 3500

# Edges, in the frame of this layout: the PIPE interface on the west edge, the
# fabric channels on the east edge, core_clk and core_rst_n at the middle of
# the north edge, the scan ports on the south edge. Pins on the west and east
# edges alternate between M4 and M6, those on the north and south edges take M5.
# A turned outline gives the angle by which its edges lie counterclockwise of
# this frame (0 or 90), and each pin layer is mapped to the layer of the same
# pitch in the other direction.
set pin_frame_turn 0
set pin_layer_map {M4 M4 M5 M5 M6 M6}

# Lane bands: each lane's receiver and reset synchronizer are fenced beside
# their own pins, a band across the PIPE edge's lane pitch and this deep
set lane_band_edge west
set lane_band_depth_um 36.0

# SRAM plan (flow/macros.tcl): its arrangement and the sizes of its regions
set macro_plan pipe_west
set macro_settings {
    west_column 45.0
    table_column 40.0
    output_column 20.0
    replay_channel 10.0
    regfile_channel 16.0
    below_header 20.0
}

# Scan chains: small domains in the order of their place along the PIPE edge
# (y, south to north), then the core
set scan_domain_axis y

# Flip-chip bumps over the block: 16 um pads on rows 40 um apart and columns
# 43.2 um apart, power and ground alternating along each row and from row to
# row, fixed to the die (scripts/power_sources.py reads these lines)
set bump_rows_um {20.0 60.0 100.0}
set bump_first_column_um 8.0
set bump_column_pitch_um 43.2
set bump_columns 5
