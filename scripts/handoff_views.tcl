# Hand-off views of the final layout, one kind of view a session
source [file join [file dirname [info script]] timing_setup.tcl]

set view $::env(VIEW)
set out $::env(HANDOFF_DIR)
set top [design_top]
read_db [input_file FINAL_ODB]
if {[[ord::get_db_block] getName] ne $top} {
    error "[input_file FINAL_ODB] holds [[ord::get_db_block] getName], not $top"
}

# Timing of the final layout at one corner, in one mode
proc read_timing {corner sdc} {
    global out top
    read_timing_libraries $corner
    read_parasitics $out/$top.spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

switch $view {
    layout {
        write_verilog $out/$top.v
        write_abstract_lef -bloat_occupied_layers $out/$top.lef

        # M9 holds only the supply straps, which are the block's pins, so its
        # obstruction comes out and the chip's bump vias can land on them.
        set channel [open $out/$top.lef]
        set lef [read $channel]
        close $channel
        if {![regsub {(\n  OBS\n(?:    [^\n]*\n)*?)    LAYER M9 ;\n(?:     RECT[^\n]*\n)+} $lef {\1} lef]} {
            error "no M9 obstruction in the abstract"
        }
        set channel [open $out/$top.lef w]
        puts -nonewline $channel $lef
        close $channel
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $out/$top.spef
    }
    liberty {
        # The SDC given here has no set_driving_cell, because the model would
        # otherwise count the slow library's driver into every input arc.
        set corner $::env(CORNER)
        read_timing $corner [input_file SDC]
        set name ${top}_[string tolower $corner]
        write_timing_model -library_name $name -cell_name $top $out/$name.lib
    }
    sdc {
        # The reference pins of the port budgets are resolved on this layout.
        set mode $::env(MODE)
        read_timing SS [input_file SDC]
        write_sdc -digits 3 $out/${top}_$mode.sdc
    }
    default {
        error "unknown view $view"
    }
}
