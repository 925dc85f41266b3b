# SRAM placement, pin channels and well taps
source [file dirname [info script]]/stage.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Find the SRAMs
# The replay pair is the only fakeram_256x128 user. The register files are told
# apart by their wrapper: the bank indexes are dropped from each name, which
# leaves one name for the two header banks and one for the four staging banks.
set replay {}
set regfile_groups [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
        lappend replay $inst
    } elseif {$master eq "fakeregfile_128x64"} {
        dict lappend regfile_groups [regsub -all {[0-9]+} [$inst getName] ""] $inst
    }
}
set header {}
set staging {}
dict for {wrapper insts} $regfile_groups {
    switch [llength $insts] {
        2 { set header $insts }
        4 { set staging $insts }
        default { error "unexpected register-file group $wrapper ([llength $insts] banks)" }
    }
}
if {[llength $replay] != 2 || [llength $header] != 2 || [llength $staging] != 4} {
    error "expected 2 replay, 2 header and 4 staging SRAMs, found [llength $replay], [llength $header], [llength $staging]"
}
proc by_name {insts} {
    set named {}
    foreach inst $insts {
        lappend named [list [$inst getName] $inst]
    }
    return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

# Placement grid
# x stays on the site grid, so the cut rows end cleanly, and y on the M4 track
# pitch, so every SRAM pin lies on a track. Gaps are rounded up, so that no
# channel comes out narrower than asked.
proc on_grid {value pitch origin} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}
proc up_to_grid {value pitch origin} {
    return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}
set site_width 0.054
set m4_pitch 0.048
set channel [dict get $macro_settings replay_channel]
set halo 2.0
# The register files' channels are wider. At 10 um the global route overflowed
# in and below the channel of the second header bank, where the request stream
# from the east pins turns north to the pins, and at the pins of the first
# staging bank, where the completion data enter the row (link_tracker).
set regfile_channel [dict get $macro_settings regfile_channel]
set below_header [dict get $macro_settings below_header]

# Pin phase of the west-facing SRAMs
# The router left up to 378 violations at the pins of a register file whose
# left edge lay 0.024 or 0.042 um east of an M5 track, and none with every one
# at 0.018. So each is moved east to the next site with that phase, which is
# at most seven sites away, since the site and M5 pitches repeat every 0.432 um.
set m5_offset 0.012
set m5_pitch 0.048
set pin_phase 0.018
proc on_pin_phase {x} {
    global site_width m5_offset m5_pitch pin_phase
    for {set step 0} {$step < 8} {incr step} {
        set candidate [expr {$x + $step * $site_width}]
        set phase [expr {fmod($candidate - $m5_offset, $m5_pitch)}]
        if {abs($phase - $pin_phase) < 1e-4} {
            return $candidate
        }
    }
    error "no site within eight of x = $x has the pin phase $pin_phase"
}

proc width_of {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}
proc height_of {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}
set ram_width [width_of [lindex $replay 0]]
set ram_height [height_of [lindex $replay 0]]
set regfile_width [width_of [lindex $header 0]]
set regfile_height [height_of [lindex $header 0]]

set channels {}
if {$macro_plan eq "pipe_west"} {
    # link_tracker

    # Replay pair
    # East of the 45 um west column, flush with the north edge, pins east (MY),
    # each with its pin channel on its east side.
    set west_column [dict get $macro_settings west_column]
    set x [up_to_grid [expr {$core_x0 + $west_column}] $site_width $core_x0]
    set y [on_grid [expr {$core_y1 - $ram_height}] $m4_pitch 0.0]
    foreach inst [by_name $replay] {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
        lappend channels [list [expr {$x + $ram_width}] $y [expr {$x + $ram_width + $channel}] $core_y1]
        set x [up_to_grid [expr {$x + $ram_width + $channel}] $site_width $core_x0]
    }

    # Header pair
    # On the north edge with the table and intake east of it, pins west (R0)
    # towards the packer.
    set table_column [dict get $macro_settings table_column]
    set x [on_grid [expr {$core_x1 - $table_column - 2 * $regfile_width - $regfile_channel}] $site_width $core_x0]
    set y [on_grid [expr {$core_y1 - $regfile_height}] $m4_pitch 0.0]
    set header_x0 ""
    foreach inst [by_name $header] {
        set x [on_pin_phase $x]
        if {$header_x0 eq ""} {
            set header_x0 $x
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
        lappend channels [list [expr {$x - $regfile_channel}] $y $x $core_y1]
        set x [up_to_grid [expr {$x + $regfile_width + $regfile_channel}] $site_width $core_x0]
    }
    set header_x1 [expr {$x - $regfile_channel}]
    set header_y0 $y

    # Staging SRAMs
    # On the south edge in one row, pins west (R0) towards the match unit. The
    # completion output register keeps the last 20 um at the east edge.
    set output_column [dict get $macro_settings output_column]
    set x [on_grid [expr {$core_x1 - $output_column - 4 * $regfile_width - 3 * $regfile_channel}] $site_width $core_x0]
    set y [up_to_grid $core_y0 $m4_pitch 0.0]
    foreach inst [by_name $staging] {
        set x [on_pin_phase $x]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
        lappend channels [list [expr {$x - $regfile_channel}] $core_y0 $x [expr {$y + $regfile_height}]]
        set x [up_to_grid [expr {$x + $regfile_width + $regfile_channel}] $site_width $core_x0]
    }

} elseif {$macro_plan eq "pipe_south"} {
    # link_tracker_south: the request stream runs north to south on the west
    # side, from the request pins to the transmit bus, and the completion
    # stream south to north on the east side, from the lane bands to the
    # completion pins.

    # Replay pair
    # North of the transmit row in the southwest corner, pins east (MY)
    # towards the packer, each with its pin channel on its east side. A strip
    # at the west edge stays free for the core clock's root by its pin at the
    # middle of that edge.
    set transmit_row [dict get $macro_settings transmit_row]
    set west_strip [dict get $macro_settings replay_west_strip]
    set x [up_to_grid [expr {$core_x0 + $west_strip}] $site_width $core_x0]
    set y [up_to_grid [expr {$core_y0 + $transmit_row}] $m4_pitch 0.0]
    foreach inst [by_name $replay] {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
        lappend channels [list [expr {$x + $ram_width}] $y [expr {$x + $ram_width + $channel}] [expr {$y + $ram_height}]]
        set x [up_to_grid [expr {$x + $ram_width + $channel}] $site_width $core_x0]
    }

    # Header pair
    # The west half cannot hold it in line with the transmit row, the replay
    # pair and the table's logic at the request pins, so it stands at the
    # north edge across the middle, its two banks and their channels centred.
    set span [expr {2 * ($regfile_width + $regfile_channel)}]
    set x [on_grid [expr {($core_x0 + $core_x1 - $span) / 2.0 + $regfile_channel}] $site_width $core_x0]
    set y [on_grid [expr {$core_y1 - $regfile_height}] $m4_pitch 0.0]
    set header_x0 ""
    foreach inst [by_name $header] {
        set x [on_pin_phase $x]
        if {$header_x0 eq ""} {
            set header_x0 $x
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
        lappend channels [list [expr {$x - $regfile_channel}] $y $x $core_y1]
        set x [up_to_grid [expr {$x + $regfile_width + $regfile_channel}] $site_width $core_x0]
    }
    set header_x1 [expr {$x - $regfile_channel}]
    set header_y0 $y

    # Staging SRAMs
    # Stacked at the east edge, flush with the north edge, bank 0 southmost,
    # pins west (R0) towards the match unit, with one channel along the stack.
    # The completion output register stands west of the stack's top, under
    # its pins. The stack's foot leaves room above the lane bands for lane 0's
    # reader and the scan ports.
    set x [on_pin_phase [on_grid [expr {$core_x1 - $regfile_width - 7 * $site_width}] $site_width $core_x0]]
    set y [on_grid [expr {$core_y1 - 4 * $regfile_height}] $m4_pitch 0.0]
    set stack_y0 $y
    foreach inst [by_name $staging] {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
        set y [expr {$y + $regfile_height}]
    }
    lappend channels [list [expr {$x - $regfile_channel}] $stack_y0 $x $core_y1]
} else {
    error "macro plan $macro_plan is not known"
}

foreach inst [concat $replay $header $staging] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-40s %-20s %s  x %.3f .. %.3f  y %.3f .. %.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}

# Pin channels
# Soft blockages keep the global placer's logic out of the channels, while the
# legalizer can still put the SRAMs' hold buffers there.
foreach box $channels {
    create_blockage -region $box -soft
}

# Below the header pair
# The request headers and data run under the pair and turn north into its
# channels, across the table's logic. A soft blockage keeps the global placer's
# cells out of a strip below the pair and its channels, so that these wires find
# tracks. It is soft because the taps stand in it.
create_blockage -region [list [expr {$header_x0 - $regfile_channel}] [expr {$header_y0 - $below_header}] \
    $header_x1 $header_y0] -soft

# Well taps
# Taps go in after the SRAMs so that the rows are cut around them first. The
# row ends take a tap as well, so the short rows in the pin channels have one.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -distance 20 -halo_width_x $halo -halo_width_y $halo

set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
    }
}
set untapped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach tap_x [dict get $taps_by_row [$box yMin]] {
            if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {!$tapped} {
        incr untapped
        puts "row [$row getName] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] has no tap"
    }
}
if {$untapped > 0} {
    error "$untapped rows have no well tap"
}

save_stage 2_macros
