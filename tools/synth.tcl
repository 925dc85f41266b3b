# Synthesis of link_tracker with gatesyn, at the slow corner
# Run as: gatesyn tools/synth.tcl FILE_LIST OUT_DIR ENTRIES SDC THREADS PLATFORM_DIR [TOP]

lassign $argv file_list out_dir entries sdc_file threads platform_dir top
if {$top eq ""} {
    set top link_tracker
}
file mkdir $out_dir/reports

# libraries
# LVT first, so that its units and its flops lead; SLVT only where a path needs it.
# The macros' Liberty comes last, as it is in ns and pF and typical only.
set lib_dir $platform_dir/lib/NLDM
foreach flavor {LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x128.lib]

# barred cells
# Scan swaps every flop for its SDFH or SDFL twin after the floorplan, so flops
# without a twin (DFFHQx4, DFFLQx4, the set/reset flop) must not appear, and the
# scan flops themselves are left to that step. The weak xp cells stay out as in
# the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQN*}

# wires
read_lef [list \
    $platform_dir/lef/asap7_tech_1x_201209.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/fakeregfile_128x64.lef \
    $platform_dir/lef/fakeram_256x128.lef]
flow_source $platform_dir/setRC.tcl

# sources
# The macros' behavioral models are for simulation; here Liberty gives the macros.
set sources {}
set include_dirs {}
set list_dir [file dirname [file normalize $file_list]]
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    set line [string trim [regsub {(//|#).*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.+?)\+?$} $line -> folder]} {
        lappend include_dirs [file join $list_dir $folder]
        continue
    }
    set path [file join $list_dir $line]
    if {![file exists $path] && [file exists $line]} {
        set path [file normalize $line]
    }
    if {[file tail [file dirname $path]] eq "models"} continue
    lappend sources $path
}
close $channel

set rtl_options [list -top $top]
if {$entries ne ""} {
    lappend rtl_options -parameter ENTRIES=$entries
}
foreach folder $include_dirs {
    lappend rtl_options -include $folder
}
read_rtl {*}$rtl_options $sources

# registers
# Registers keep their names, their count and their polarity, so that sign-off's
# register-by-register check and the scan swap find them as the RTL wrote them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff $sdc_file

# build
# High effort costs about five times the run time, a minute or two here, and
# gains a few percent on the CAM and retry paths, which sit at the clock.
set_thread_count $threads
synthesize -effort high -stages $out_dir/stages

# reports
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cell_usage.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/reports/paths.txt
report_memories > $out_dir/reports/memories.txt

# netlist
write_netlist $out_dir/$top.v
write_register_record -flat $out_dir/reports/registers.tsv
