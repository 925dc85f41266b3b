# Outline, rows and routing tracks, from the outline settings (flow/outlines)
source [file dirname [info script]]/stage.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$sram.lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $design_name
read_constraints

# Netlist area, SRAMs included
set netlist_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set netlist_area [expr {$netlist_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Spare cells take sites like any other cell, so the outline counts them: the
# plan's nominal groups of each kind, tie cells included.
source [file dirname [info script]]/spare_plan.tcl
set spare_area 0.0
dict for {kind groups} $spare_groups_nominal {
    set spare_area [expr {$spare_area + $groups * [spare_group_area $kind]}]
}
puts [format "spare cells: %.1f um2 in %d groups" $spare_area [tcl::mathop::+ {*}[dict values $spare_groups_nominal]]]
set netlist_area [expr {$netlist_area + $spare_area}]

# Outline
# The die, rows and sites are those of the released abstract, since the chip's
# floorplan and routing stand on its pins. The utilization that the netlist
# and the nominal spares give in it is printed here and held to 53% by the
# floorplan check.
set margin $outline_margin
set row_height 0.27
set site_width 0.054
set rows $outline_rows
set sites $outline_sites
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {$core_width + 2.0 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "outline: netlist and spares %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um (%d rows), utilization %.1f%%" \
    $netlist_area $die_width $die_height $core_width $core_height $rows \
    [expr {100.0 * $netlist_area / ($core_width * $core_height)}]]

# Routing tracks
# M2 has seven tracks a row, placed where the cells' pins lie.
foreach {layer x_offset x_pitch y_offset y_pitch} {
    M1 0.009 0.036 0.009 0.036
    M3 0.009 0.036 0.009 0.036
    M4 0.009 0.036 0.012 0.048
    M5 0.012 0.048 0.012 0.048
    M6 0.012 0.048 0.016 0.064
    M7 0.016 0.064 0.016 0.064
    M8 0.116 0.080 0.116 0.080
    M9 0.116 0.080 0.116 0.080
} {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

set_signal_layers

save_stage 1_floorplan
