# Picture of a placed DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$sram.lef
}
read_def $::env(DEF)

# Cells, SRAMs and pins; the power grid would hide them. The picture shows the
# die alone, so that scripts/layout_labels.py can map DEF coordinates onto it.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 800 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
