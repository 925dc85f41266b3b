# Resistor network and supply pins of one net, for scripts/ir_breakdown.py

# Database
# The router writes its stage databases in a newer schema than OpenROAD
# reads, so a stage is read from its DEF with the kit's LEFs instead.
if {[string match *.def $::env(IR_DB)]} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach sram {fakeram_256x128 fakeregfile_128x64} {
        read_lef $platform/lef/$sram.lef
    }
    read_def $::env(IR_DB)
} else {
    read_db $::env(IR_DB)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::env(IR_NET)]
if {$net eq "NULL" || $net eq ""} {
    puts "Error: no net $::env(IR_NET) in $::env(IR_DB)"
    exit 1
}

# Layer resistances of the sign-off set-up
foreach {layer ohms} $::env(IR_OHMS) {
    [$tech findLayer $layer] setResistance $ohms
}

# Supply pins
# The grid solver names a pin's node after the centre of the pin's bounding
# box, so that centre is written out along with the instance.
set pins [open $::env(IR_PINS) w]
set die [$block getDieArea]
puts $pins "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
        continue
    }
    set pin_box [$iterm getBBox]
    set inst_box [$inst getBBox]
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    set name [string map {\\ {}} [$inst getName]]
    puts $pins [list pin $name $kind [$master getName] \
        [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] \
        [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
}
close $pins

# Resistor network
# The writer stops with "map::at" once the resistors are out, before the
# sources and sinks, so that error is expected and the Python side checks the
# file instead.
set_pdnsim_net_voltage -net $::env(IR_NET) -voltage $::env(IR_VOLTS)
if {[catch {write_pg_spice -net $::env(IR_NET) $::env(IR_SPICE)} message]} {
    puts "write_pg_spice stopped: $message"
}
