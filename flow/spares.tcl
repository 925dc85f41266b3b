# Spare cell groups, placed and fixed (FIRM, FIXED in DEF) before the design is placed
source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/spare_plan.tcl
load_stage 5_pdn
create_lane_bands

set db [ord::get_db]
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Areas by query
# Pin channels and kept-free strips are the soft placement blockages that the
# macro stage drew. They belong to the core region, since the legalizer and the
# repairs put logic there, and each takes a group of its own.
set channels {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend channels [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
# Lane bands are the fenced regions of the lane receivers.
set lane_boxes [dict create]
foreach region [$block getRegions] {
    if {[regexp {^lane_band_(\d+)$} [$region getName] -> lane]} {
        set box [lindex [$region getBoundaries] 0]
        dict set lane_boxes $lane [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
if {[dict size $lane_boxes] != 8} {
    error "expected eight lane bands, found [dict size $lane_boxes]"
}
# The transmit region is the rest of the PIPE edge's strip beside the bands.
# With the PIPE pins on the west edge it is the west column north of the
# bands: from the core's west edge to the westmost macro, and from the bands'
# top to the core's top. On the south edge it is the south row west of the
# bands: from the core's south edge to the southmost macro, and from the
# core's west edge to the bands' west edge.
switch $lane_band_edge {
    west {
        set macro_west $core_x1
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set macro_west [expr {min($macro_west, [um [[$inst getBBox] xMin]])}]
            }
        }
        set bands_top [tcl::mathfunc::max {*}[lmap box [dict values $lane_boxes] {lindex $box 3}]]
        set transmit_box [list $core_x0 $bands_top $macro_west $core_y1]
    }
    south {
        set macro_south $core_y1
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set macro_south [expr {min($macro_south, [um [[$inst getBBox] yMin]])}]
            }
        }
        set bands_west [tcl::mathfunc::min {*}[lmap box [dict values $lane_boxes] {lindex $box 0}]]
        set transmit_box [list $core_x0 $core_y0 $bands_west $macro_south]
    }
}
puts [format "transmit region: x %.3f .. %.3f, y %.3f .. %.3f" {*}[lmap i {0 2 1 3} {lindex $transmit_box $i}]]

proc in_box {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# Rows, by index from the core's south edge: their x spans and orientation
set first_row [lindex [$block getRows] 0]
set row_height [expr {[um [[$first_row getBBox] yMax]] - [um [[$first_row getBBox] yMin]]}]
set site_width [um [[$first_row getSite] getWidth]]
set row_spans [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {round(([um [$box yMin]] - $core_y0) / $row_height)}]
    dict lappend row_spans $index [list [um [$box xMin]] [um [$box xMax]]]
    dict set row_orient $index [$row getOrient]
}

# Cells already in the rows (taps and end caps, then each group's spares), by row
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set index [expr {round(([um [$box yMin]] - $core_y0) / $row_height)}]
        dict lappend taken $index [list [um [$box xMin]] [um [$box xMax]]]
    }
}

# The region of a point: lane<n>, transmit or core; empty where no row runs
proc region_of {x y} {
    global core_y0 row_height row_spans lane_boxes transmit_box
    set index [expr {int(floor(($y - $core_y0) / $row_height))}]
    if {![dict exists $row_spans $index]} {
        return ""
    }
    set in_row 0
    foreach span [dict get $row_spans $index] {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
            set in_row 1
            break
        }
    }
    if {!$in_row} {
        return ""
    }
    dict for {lane box} $lane_boxes {
        if {[in_box $x $y $box]} {
            return lane$lane
        }
    }
    if {[in_box $x $y $transmit_box]} {
        return transmit
    }
    return core
}

# The channel or strip of a point, by its index in the list; -1 outside them
proc channel_of {x y} {
    global channels
    set index 0
    foreach box $channels {
        if {[in_box $x $y $box]} {
            return $index
        }
        incr index
    }
    return -1
}

# Where a group stands for a point: in a pin channel, at the middle of the
# channel's rows at the point's height, so that the SRAM's pin side stays free
# for its hold buffers, and elsewhere at the point itself. A strip (wider than
# it is tall) takes its groups anywhere.
set channel_middle [dict create]
proc group_site {point} {
    global channel_middle
    set channel [channel_of {*}$point]
    if {[dict exists $channel_middle $channel]} {
        return [list [dict get $channel_middle $channel] [lindex $point 1]]
    }
    return $point
}

# Sample points of each region, on a square grid of the given step
proc sample_points {step} {
    global core_x0 core_y0 core_x1 core_y1
    set points [dict create]
    for {set x [expr {$core_x0 + $step / 2.0}]} {$x < $core_x1} {set x [expr {$x + $step}]} {
        for {set y [expr {$core_y0 + $step / 2.0}]} {$y < $core_y1} {set y [expr {$y + $step}]} {
            set region [region_of $x $y]
            if {$region ne ""} {
                dict lappend points $region [list $x $y]
            }
        }
    }
    return $points
}

# Points farther than the reach from every group centre
proc uncovered {points centres reach} {
    set left {}
    foreach point $points {
        lassign $point x y
        set near 0
        foreach centre $centres {
            if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend left $point
        }
    }
    return $left
}

# Group centres for one region: a staggered grid (rows one reach apart, groups
# two reaches apart in a row, every other row shifted by one reach), each
# centre moved to the nearest point of the region within half a reach.
proc grid_centres {points reach ox oy} {
    global core_x0 core_y0 core_x1 core_y1
    set centres {}
    set row 0
    for {set y [expr {$core_y0 + $oy}]} {$y < $core_y1 + $reach} {set y [expr {$y + $reach}]} {
        set shift [expr {$row % 2 ? $reach : 0.0}]
        for {set x [expr {$core_x0 + $ox + $shift - 2.0 * $reach}]} {$x < $core_x1 + 2.0 * $reach} {set x [expr {$x + 2.0 * $reach}]} {
            set best ""
            set best_distance [expr {$reach / 2.0}]
            foreach point $points {
                set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
                if {$distance <= $best_distance} {
                    set best $point
                    set best_distance $distance
                }
            }
            if {$best ne "" && [lsearch -exact $centres [group_site $best]] < 0} {
                lappend centres [group_site $best]
            }
        }
        incr row
    }
    return $centres
}

proc fill_gaps {points centres reach} {
    set left [uncovered $points $centres $reach]
    while {[llength $left] > 0} {
        # The first point out of reach picks, among the sites of the region's
        # points within reach of it, the one that reaches the most points still
        # out of reach.
        lassign [lindex $left 0] x0 y0
        set best ""
        set best_count -1
        set best_clear 0.0
        foreach point $points {
            set point [group_site $point]
            lassign $point x y
            if {abs($x - $x0) + abs($y - $y0) > $reach} {
                continue
            }
            set count 0
            foreach other $left {
                if {abs($x - [lindex $other 0]) + abs($y - [lindex $other 1]) <= $reach} {
                    incr count
                }
            }
            # Of equal counts, the point farthest from the groups so far
            set clear 1e9
            foreach centre $centres {
                set clear [expr {min($clear, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
            }
            if {$count > $best_count || ($count == $best_count && $clear > $best_clear)} {
                set best $point
                set best_count $count
                set best_clear $clear
            }
        }
        lappend centres $best
        set left [uncovered $left [list $best] $reach]
    }
    return $centres
}

# Groups that the others make redundant are dropped, the one with the most
# groups near it first, but never the last group of a channel or strip.
proc prune {points centres reach} {
    set crowded {}
    foreach centre $centres {
        set near 0
        foreach other $centres {
            if {abs([lindex $centre 0] - [lindex $other 0]) + abs([lindex $centre 1] - [lindex $other 1]) <= $reach} {
                incr near
            }
        }
        lappend crowded [list $near $centre]
    }
    set kept $centres
    foreach entry [lsort -integer -decreasing -index 0 $crowded] {
        set centre [lindex $entry 1]
        set others [lsearch -all -inline -not -exact $kept $centre]
        set channel [channel_of {*}$centre]
        if {$channel >= 0 && [lsearch -exact [lmap other $others {channel_of {*}$other}] $channel] < 0} {
            continue
        }
        if {[llength [uncovered $points $others $reach]] == 0} {
            set kept $others
        }
    }
    return $kept
}

# A rectangular region (a lane band, the transmit region) is divided into the
# fewest equal cells whose half width plus half height lies within the reach,
# with a group at the middle of each, moved to the nearest point of the region.
proc rectangle_centres {box points reach} {
    lassign $box x0 y0 x1 y1
    set best ""
    for {set nx 1} {$nx <= 8} {incr nx} {
        for {set ny 1} {$ny <= 16} {incr ny} {
            set half [expr {($x1 - $x0) / (2.0 * $nx) + ($y1 - $y0) / (2.0 * $ny)}]
            if {$half <= $reach && ($best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1])} {
                set best [list $nx $ny]
            }
        }
    }
    lassign $best nx ny
    set centres {}
    for {set j 0} {$j < $ny} {incr j} {
        for {set i 0} {$i < $nx} {incr i} {
            set x [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $nx}]
            set y [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $ny}]
            set nearest ""
            set nearest_distance 1e9
            foreach point $points {
                set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
                if {$distance < $nearest_distance} {
                    set nearest $point
                    set nearest_distance $distance
                }
            }
            lappend centres [group_site $nearest]
        }
    }
    return [fill_gaps $points $centres $reach]
}

# Points of each channel and strip, by index, and the core's points outside them
proc channel_points {points} {
    set by_channel [dict create open {}]
    foreach point $points {
        set channel [channel_of {*}$point]
        dict lappend by_channel [expr {$channel >= 0 ? $channel : "open"}] $point
    }
    return $by_channel
}

# A channel or strip without a group is divided like a rectangle over the
# span of its rows.
proc seed_channels {centres by_channel step reach} {
    dict for {channel points} $by_channel {
        if {$channel eq "open" || [lsearch -exact [lmap centre $centres {channel_of {*}$centre}] $channel] >= 0} {
            continue
        }
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set box [list [expr {[tcl::mathfunc::min {*}$xs] - $step / 2.0}] [expr {[tcl::mathfunc::min {*}$ys] - $step / 2.0}] \
            [expr {[tcl::mathfunc::max {*}$xs] + $step / 2.0}] [expr {[tcl::mathfunc::max {*}$ys] + $step / 2.0}]]
        lappend centres {*}[rectangle_centres $box $points $reach]
    }
    return $centres
}

# The core's grid, with a group in every channel and strip that has rows. The
# grid's points may move into the channels and strips or stay outside them,
# and the channels and strips left without one are divided like a rectangle.
# Each choice and phase is worked on a 2 um sample, and then its gaps are
# filled on a 1 um sample and groups that others make redundant dropped. The
# one with the fewest groups is taken.
set coarse [sample_points 2.0]
set fine [sample_points 1.0]
set coarse_channels [channel_points [dict get $coarse core]]
set fine_channels [channel_points [dict get $fine core]]
dict for {channel points} [dict remove $fine_channels open] {
    lassign [lindex $channels $channel] x0 y0 x1 y1
    if {$y1 - $y0 > $x1 - $x0} {
        set xs [lmap point $points {lindex $point 0}]
        dict set channel_middle $channel [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    }
}
set index 0
foreach box $channels {
    if {![dict exists $fine_channels $index]} {
        puts [format "channel x %.2f .. %.2f, y %.2f .. %.2f: no row, no group" {*}[lmap i {0 2 1 3} {lindex $box $i}]]
    }
    incr index
}
set centres_of [dict create]
set best ""
set grid_points [dict create into [dict get $coarse core] outside [dict get $coarse_channels open]]
for {set ox 0.0} {$ox < 2.0 * $spare_grid_reach} {set ox [expr {$ox + 4.0}]} {
    for {set oy 0.0} {$oy < $spare_grid_reach} {set oy [expr {$oy + 4.0}]} {
        dict for {choice points} $grid_points {
            set centres [grid_centres $points $spare_grid_reach $ox $oy]
            set centres [seed_channels $centres $coarse_channels 2.0 $spare_grid_reach]
            set centres [fill_gaps [dict get $coarse core] $centres $spare_grid_reach]
            set centres [prune [dict get $coarse core] $centres $spare_grid_reach]
            set centres [fill_gaps [dict get $fine core] $centres $spare_grid_reach]
            set centres [prune [dict get $fine core] $centres $spare_grid_reach]
            if {$best eq "" || [llength $centres] < [llength $best]} {
                set best $centres
                set phase [list $ox $oy $choice]
            }
        }
    }
}

# A channel or strip that holds more groups than its division as a rectangle
# gives is divided so, where that costs no group overall.
dict for {channel points} $fine_channels {
    if {$channel eq "open"} {
        continue
    }
    set others {}
    foreach centre $best {
        if {[channel_of {*}$centre] != $channel} {
            lappend others $centre
        }
    }
    set centres [seed_channels $others [dict create $channel $points] 1.0 $spare_grid_reach]
    if {[llength $centres] >= [llength $best]} {
        continue
    }
    set centres [prune [dict get $fine core] [fill_gaps [dict get $fine core] $centres $spare_grid_reach] $spare_grid_reach]
    if {[llength $centres] <= [llength $best]} {
        set best $centres
    }
}
dict set centres_of core $best
set in_channels [llength [lsearch -all -not -exact [lmap centre $best {channel_of {*}$centre}] -1]]
puts [format "core region: %d groups, %d of them in the %d channels and strips, grid phase %.0f %.0f um, grid points %s the channels" \
    [llength $best] $in_channels [llength $channels] {*}$phase]
dict set centres_of transmit [rectangle_centres $transmit_box [dict get $fine transmit] $spare_grid_reach]
puts "transmit region: [llength [dict get $centres_of transmit]] groups"
dict for {lane box} $lane_boxes {
    dict set centres_of lane$lane [rectangle_centres $box [dict get $fine lane$lane] $spare_grid_reach]
}

# Packing
# A group's cells go in its region's rows nearest its centre, in a window
# 80 sites wide, west to east and then row by row outward, clear of taps and
# other regions, on the site grid, in the row's orientation. A core group whose
# centre lies in a channel or strip stays inside it, and the others stay out of
# the channels and strips. Each tie cell comes ahead of the eight pins that it
# drives.
set window [expr {80 * $site_width}]

proc free_spans {index lo hi region} {
    global row_spans taken channels core_y0 row_height lane_boxes transmit_box
    set y0 [expr {$core_y0 + $index * $row_height}]
    set y1 [expr {$y0 + $row_height}]
    set blocked [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
    set fences {}
    switch -glob $region {
        channel* {
            lassign [lindex $channels [string range $region 7 end]] bx0 by0 bx1 by1
            set lo [expr {max($lo, $bx0)}]
            set hi [expr {min($hi, $bx1)}]
            if {$y0 < $by0 - 1e-6 || $y1 > $by1 + 1e-6} {
                return {}
            }
        }
        lane* {
            lassign [dict get $lane_boxes [string range $region 4 end]] bx0 by0 bx1 by1
            set lo [expr {max($lo, $bx0)}]
            set hi [expr {min($hi, $bx1)}]
            if {$y0 < $by0 - 1e-6 || $y1 > $by1 + 1e-6} {
                return {}
            }
        }
        transmit {
            lassign $transmit_box bx0 by0 bx1 by1
            set lo [expr {max($lo, $bx0)}]
            set hi [expr {min($hi, $bx1)}]
            if {$y0 < $by0 - 1e-6 || $y1 > $by1 + 1e-6} {
                return {}
            }
            set fences [dict values $lane_boxes]
        }
        core {
            set fences [concat $channels [dict values $lane_boxes] [list $transmit_box]]
        }
    }
    foreach box $fences {
        lassign $box bx0 by0 bx1 by1
        if {$y0 < $by1 && $y1 > $by0} {
            lappend blocked [list $bx0 $bx1]
        }
    }
    set spans {}
    if {![dict exists $row_spans $index]} {
        return {}
    }
    foreach span [dict get $row_spans $index] {
        set from [expr {max($lo, [lindex $span 0])}]
        set to [expr {min($hi, [lindex $span 1])}]
        if {$from >= $to} {
            continue
        }
        set pieces [list [list $from $to]]
        foreach cut $blocked {
            lassign $cut cx0 cx1
            set next {}
            foreach piece $pieces {
                lassign $piece px0 px1
                if {$cx1 <= $px0 || $cx0 >= $px1} {
                    lappend next $piece
                    continue
                }
                if {$cx0 > $px0} {
                    lappend next [list $px0 $cx0]
                }
                if {$cx1 < $px1} {
                    lappend next [list $cx1 $px1]
                }
            }
            set pieces $next
        }
        set spans [concat $spans $pieces]
    }
    return [lsort -real -index 0 $spans]
}

proc row_origin {index} {
    global row_spans
    return [tcl::mathfunc::min {*}[lmap span [dict get $row_spans $index] {lindex $span 0}]]
}

# Places the masters, in order, around the centre; returns {master x y index} for each
proc pack {masters region centre} {
    global db window core_y0 row_height row_spans site_width core_x0
    lassign $centre cx cy
    set centre_row [expr {int(floor(($cy - $core_y0) / $row_height))}]
    set order {}
    for {set step 0} {$step < 40} {incr step} {
        foreach index [list [expr {$centre_row + $step}] [expr {$centre_row - $step - 1}]] {
            if {[dict exists $row_spans $index]} {
                lappend order $index
            }
        }
    }
    set placed {}
    set next 0
    foreach index $order {
        if {$next >= [llength $masters]} {
            break
        }
        foreach span [free_spans $index [expr {$cx - $window / 2.0}] [expr {$cx + $window / 2.0}] $region] {
            lassign $span from to
            set origin [row_origin $index]
            set x [expr {$origin + ceil(($from - $origin) / $site_width - 1e-6) * $site_width}]
            while {$next < [llength $masters]} {
                set master [$db findMaster [lindex $masters $next]]
                set width [um [$master getWidth]]
                if {$x + $width > $to + 1e-6} {
                    break
                }
                lappend placed [list [lindex $masters $next] $x [expr {$core_y0 + $index * $row_height}] $index]
                set x [expr {$x + $width}]
                incr next
            }
        }
    }
    if {$next < [llength $masters]} {
        error "spare group at [format {%.1f %.1f} $cx $cy] ($region): only $next of [llength $masters] cells found room"
    }
    return $placed
}

# Clock roots
# A spare flop joins the tree of its region's clock at the root, behind the
# clock mux and ahead of any clock gate, so that it becomes an ungated leaf
# once the tree is built.
proc clock_root {port} {
    set mux [clock_mux_of $port]
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "clock mux [$mux getName] of $port drives no net"
}

# Groups
# Core groups are named c00 on, transmit groups t0 on, and lane groups l0 to
# l7, each in the order of its centre from south to north and west to east.
set groups {}
foreach region {core transmit} {
    set centres [lsort -real -index 1 [lsort -real -index 0 [dict get $centres_of $region]]]
    set number 0
    foreach centre $centres {
        set id [expr {$region eq "core" ? [format c%02d $number] : "t$number"}]
        set clocks [expr {$region eq "core" ? $spare_flops_core : $spare_flops_transmit}]
        lappend groups [list $id $region $centre $clocks]
        incr number
    }
}
dict for {lane box} $lane_boxes {
    set number 0
    foreach centre [dict get $centres_of lane$lane] {
        lappend groups [list l$lane[expr {$number > 0 ? "_$number" : ""}] lane$lane $centre [list pipe_rx${lane}_clk $spare_flops_lane]]
        incr number
    }
}

set tie_master [$db findMaster $spare_tie_cell]
set report [open $::env(RESULTS_DIR)/spare_groups.tsv w]
puts $report "group\tregion\tclocks\tx0\ty0\tx1\ty1\tcells\tties\tflops\tgates"
set total 0
foreach group $groups {
    lassign $group id region centre clocks
    set kind [expr {[string match lane* $region] ? "lane" : $region}]
    set masters [spare_group_masters $kind]

    # Each tie cell goes ahead of the cells whose pins it drives.
    set sequence {}
    set pins_left 0
    set ties 0
    foreach name $masters {
        set inputs [llength [spare_input_pins [$db findMaster $name]]]
        while {$inputs > 0} {
            if {$pins_left == 0} {
                lappend sequence $spare_tie_cell
                set pins_left $spare_tie_fanout
                incr ties
            }
            set used [expr {min($inputs, $pins_left)}]
            incr inputs -$used
            incr pins_left -$used
        }
        lappend sequence $name
    }

    # Instances, placed and fixed, each tie's pins in order
    set flop_clocks {}
    dict for {port count} $clocks {
        for {set i 0} {$i < $count} {incr i} {
            lappend flop_clocks $port
        }
    }
    set counters [dict create]
    set kept {}
    set open_ties {}
    set tie_index 0
    set xs {}
    set ys {}
    set area $region
    if {$region eq "core" && [channel_of {*}$centre] >= 0} {
        set area channel[channel_of {*}$centre]
    }
    foreach entry [pack $sequence $area $centre] {
        lassign $entry name x y index
        set master [$db findMaster $name]
        set type [regsub {_ASAP7_75t_.*$} $name ""]
        set k [expr {[dict exists $counters $type] ? [dict get $counters $type] : 0}]
        dict set counters $type [expr {$k + 1}]
        set inst [odb::dbInst_create $block $master "${spare_prefix}${id}_${type}_$k"]
        $inst setOrient [dict get $row_orient $index]
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        dict lappend taken $index [list $x [expr {$x + [um [$master getWidth]]}]]
        if {[string match lane* $region]} {
            [lindex [[$block findRegion lane_band_[string range $region 4 end]] getGroups] 0] addInst $inst
        }
        lappend xs $x [expr {$x + [um [$master getWidth]]}]
        lappend ys $y [expr {$y + $row_height}]
        if {$name eq $spare_tie_cell} {
            set tie_net [odb::dbNet_create $block "${spare_prefix}${id}_tie$tie_index"]
            incr tie_index
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend kept $tie_net $inst
            lappend open_ties [list $tie_net $spare_tie_fanout]
            continue
        }
        foreach pin [spare_input_pins $master] {
            if {[llength $open_ties] == 0} {
                error "spare $id: pin $pin of $name has no tie cell ahead of it"
            }
            lassign [lindex $open_ties 0] tie_net pins_left
            [$inst findITerm $pin] connect $tie_net
            incr pins_left -1
            set open_ties [lreplace $open_ties 0 0 {*}[expr {$pins_left > 0 ? [list [list $tie_net $pins_left]] : {}}]]
        }
        if {$name eq $spare_flop_cell} {
            set port [lindex $flop_clocks 0]
            set flop_clocks [lrange $flop_clocks 1 end]
            [$inst findITerm CLK] connect [clock_root $port]
        } else {
            # Gates are kept from sizing, buffering and repair now. Flops join
            # the clock tree first, which refuses sinks that are kept so.
            lappend kept $inst
        }
    }
    foreach object $kept {
        $object setDoNotTouch true
    }
    set cells [llength $sequence]
    incr total $cells
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    set flops [tcl::mathop::+ {*}[dict values $clocks]]
    puts $report [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%d\t%d\t%d" $id $region \
        [join [dict keys $clocks] ,] {*}$box $cells $ties $flops [expr {$cells - $ties - $flops}]]
    dict set group_box $id $box
}
close $report

# Reach, on the placed boxes
# Every 1 um sample point of a region must lie within the reach of a group of
# that region, measured to the nearest point of the group's box.
set misses 0
foreach group $groups {
    lassign $group id region
    dict lappend boxes_of $region [dict get $group_box $id]
}
dict for {region points} $fine {
    foreach point $points {
        lassign $point x y
        set near 0
        foreach box [dict get $boxes_of $region] {
            lassign $box x0 y0 x1 y1
            set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
            set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
            if {$dx + $dy <= $spare_reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            incr misses
            puts [format "out of reach: %s point %.1f %.1f" $region $x $y]
        }
    }
}
if {$misses > 0} {
    error "$misses sample points lie beyond $spare_reach um of a spare group"
}

set design_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![string match ${spare_prefix}* [$inst getName]]} {
        incr design_cells
    }
}
puts [format "spare cells: %d in %d groups, %.2f%% of the design's %d standard cells (taps, and the spares, not counted)" \
    $total [llength $groups] [expr {100.0 * $total / $design_cells}] $design_cells]

global_connect
save_stage 5_spares
