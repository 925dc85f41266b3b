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
# Straight from M6 to M8, the via stacks left M7 landing pads wider than M7's
# width limit and V6 cuts closer than their spacing (run 07), so M6 reaches M8
# through crossings with M7 straps. Each M8 strap lies over an M6 strap of its
# own net. A breakdown of run 09's drop by layer put 45% of the drop at the
# staging SRAMs on M8 and a third on M9, where current ran up to 31 um sideways
# along M8 straps 21.6 um apart for each net. M8 now runs at 10.8 um for each
# net, and M9, which carries no signals, at twice its width. On the placed
# stage that took the worst pin from 26.9 to 15.5 mV (VDD) and from 27.4 to
# 16.0 mV (VSS). M7 at 10.8 um as well gave 12.3 and 9.7 mV, but its straps
# overflowed global routing beside the lane bands (run 11), so M7 stays at
# 21.6 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {10.8 - 0.544}] -pitch 21.6 -offset 4.0

# A pair of M8 straps at 10.8 um is refused for its spacing (PDN-0175), so
# each net gets its own.
set m8_width 1.6
set ground_center [expr {$m6_offset + $m6_width / 2.0 + $m6_pitch}]
set power_center [expr {$m6_offset + 1.5 * $m6_width + $m6_spacing}]
add_pdn_stripe -grid core -layer M8 -nets {VSS} -width $m8_width -pitch [expr {2.0 * $m6_pitch}] \
    -offset [expr {$ground_center - $m8_width / 2.0}]
add_pdn_stripe -grid core -layer M8 -nets {VDD} -width $m8_width -pitch [expr {2.0 * $m6_pitch}] \
    -offset [expr {$power_center - $m8_width / 2.0}]
add_pdn_stripe -grid core -layer M9 -width 3.2 -spacing [expr {5.4 - 3.2}] -pitch 10.8 -offset 2.0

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
