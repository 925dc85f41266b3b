# Gate netlist of a placed or routed DEF, for the equivalence proof
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF)
write_verilog $::env(VERILOG)
