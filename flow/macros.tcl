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
set channel 10.0
set halo 2.0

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

# Replay pair
# East of the 45 um west column, flush with the north edge, pins east (MY),
# each with its pin channel on its east side.
set west_column 45.0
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
set table_column 40.0
set x [on_grid [expr {$core_x1 - $table_column - 2 * $regfile_width - $channel}] $site_width $core_x0]
set y [on_grid [expr {$core_y1 - $regfile_height}] $m4_pitch 0.0]
foreach inst [by_name $header] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    lappend channels [list [expr {$x - $channel}] $y $x $core_y1]
    set x [up_to_grid [expr {$x + $regfile_width + $channel}] $site_width $core_x0]
}

# Staging SRAMs
# On the south edge in one row, pins west (R0) towards the match unit. The
# completion output register keeps the last 20 um at the east edge.
set output_column 20.0
set x [on_grid [expr {$core_x1 - $output_column - 4 * $regfile_width - 3 * $channel}] $site_width $core_x0]
set y [up_to_grid $core_y0 $m4_pitch 0.0]
foreach inst [by_name $staging] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    lappend channels [list [expr {$x - $channel}] $core_y0 $x [expr {$y + $regfile_height}]]
    set x [up_to_grid [expr {$x + $regfile_width + $channel}] $site_width $core_x0]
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
