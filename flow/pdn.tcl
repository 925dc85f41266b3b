# Power grid from the M1 rails to the M9 straps
source [file dirname [info script]]/stage.tcl
load_stage 4_scan

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M9 straps become the block's supply pins, where the chip's bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# Rails
# M2 doubles the M1 rails, because the via stacks up to M5 start from M2.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps over the cells
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# Straps from the top
# M7 carries vertical straps at the M9 pitch, so that M6 reaches M8 through
# strap crossings. A via stack straight from M6 to M8 left M7 landing pads
# wider than M7's horizontal width limit and V6 cuts closer than their
# spacing (run 07). Each M8 strap still lies over an M6 strap of its own net:
# ground over the second M6 ground strap and power over the third M6 power
# strap of every fourth pair. M9 runs at half the earlier pitch, since the
# first sign-off run read up to 5.9% of drop on M9 straps 21.6 um apart.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {10.8 - 0.544}] -pitch 21.6 -offset 4.0
set m8_width 1.6
set ground_center [expr {$m6_offset + $m6_width / 2.0 + $m6_pitch}]
set power_center [expr {$m6_offset + 1.5 * $m6_width + $m6_spacing + 2.0 * $m6_pitch}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch [expr {4.0 * $m6_pitch}] \
    -offset [expr {$ground_center - $m8_width / 2.0}] \
    -spacing [expr {$power_center - $ground_center - $m8_width}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {5.4 - 1.6}] -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays from M6 up and between M8 and M9 are closer than the
# cut spacing rules allow, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# Every SRAM has its supply rails on M4, 0.77 um apart. The core grid's M5
# straps, 5.4 um apart, crossed a staging SRAM only once or twice a rail and
# left vias out where they met a rail's end (PDN-0110), and the first sign-off
# runs read the largest drop at those SRAMs' pins. This grid lays M5 straps of
# its own over each SRAM, ten times as dense, and joins them to the rails below
# and to the core grid's M6 straps above.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeregfile_128x64} -halo {2.0 2.0 2.0 2.0} \
    -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_stage 5_pdn
