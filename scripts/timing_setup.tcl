# Libraries, parasitics and inputs for the project's own timing scripts

proc read_timing_libraries {corner} {
    if {[lsearch -exact {SS TT FF} $corner] < 0} {
        error "unknown corner $corner"
    }
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    foreach flavor {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]]
            if {[llength $found] == 0} {
                error "no $group $flavor library at $corner in $lib_dir"
            }
            read_liberty [lindex $found 0]
        }
    }

    # The SRAMs have a typical view only, read at every corner. It is in ns and
    # pF, so it comes after the cells, which set ps and fF.
    foreach sram {fakeram_256x128 fakeregfile_128x64} {
        read_liberty $lib_dir/$sram.lib
    }
}

# Top module of the block, link_tracker unless TOP names another layout's
proc design_top {} {
    if {[info exists ::env(TOP)] && $::env(TOP) ne ""} {
        return $::env(TOP)
    }
    return link_tracker
}

# An input named by an environment variable, which must be set and readable
proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    if {![file readable $::env($name)]} {
        error "$name: cannot read $::env($name)"
    }
    return $::env($name)
}

# Parasitics of the final layout, which must cover every driven net
proc read_parasitics {spef} {
    read_spef $spef
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "cannot read the parasitic annotation report"
    }
    # A driver whose net reaches no load (an unused full-adder carry output,
    # say) has nothing to annotate, so only loaded nets count.
    set loaded {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found*" $name]} {
            continue
        }
        # An input port drives the net of its own name.
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            error "cannot read the parasitic annotation report line '$line'"
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] + [llength $outputs] > 0} {
            lappend loaded $name
        }
    }
    puts "unannotated drivers: $unannotated, of which [llength $loaded] drive a load"
    if {[llength $loaded] > 0} {
        puts [join [lrange $loaded 0 20] \n]
        error "[llength $loaded] loaded drivers have no parasitics in $spef"
    }
}
