# Abstract LEF of the block read back into the router
source [file join [file dirname [info script]] timing_setup.tcl]

set platform $::env(PLATFORM_DIR)
set block_lef $::env(BLOCK_LEF)
set pin_order $::env(PIN_ORDER)
set layout_def $::env(LAYOUT_DEF)
set power_sources $::env(POWER_SOURCES)
set outline flow/outlines/link_tracker.tcl
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
    set outline $::env(OUTLINE)
}
foreach path [list $block_lef $pin_order $layout_def $power_sources $outline] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}

# The outline settings give the aspect and how the layout's edges and pin
# layers lie against link_tracker's, in whose frame the pin plan below is
# written.
set top [design_top]
source $outline
if {$design_name ne $top} {
    error "$outline is the outline of $design_name, not of $top"
}
switch $pin_frame_turn {
    0  { set edge_map {west west east east north north south south} }
    90 { set edge_map {west south east north north west south east} }
    default { error "pin frame turn $pin_frame_turn is not planned" }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $block_lef

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "no macro $top in $block_lef"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set misses 0

proc miss {message} {
    puts "miss: $message"
    incr ::misses
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Outline
set width [um [$master getWidth]]
set height [um [$master getHeight]]
set die_line ""
set def_units ""
set def_file [open $layout_def]
while {[gets $def_file line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die_line $line
        break
    }
    if {[regexp {^(COMPONENTS|PINS) } $line]} {
        break
    }
}
close $def_file
if {$die_line eq "" || $def_units eq ""} {
    error "no UNITS and DIEAREA near the top of $layout_def"
}
set die_width [expr {($x1 - $x0) / double($def_units)}]
set die_height [expr {($y1 - $y0) / double($def_units)}]
puts [format "macro size %.3f x %.3f um, layout die %.3f x %.3f um, aspect %.3f" \
    $width $height $die_width $die_height [expr {$width / $height}]]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    miss "macro size differs from the layout's die"
}
if {abs($width / $height - $outline_aspect) > 0.01 * $outline_aspect} {
    miss [format "outline aspect %.3f differs from the outline settings' %.3f" \
        [expr {$width / $height}] $outline_aspect]
}
if {[$master getType] ne "BLOCK"} {
    miss "macro class is [$master getType], not BLOCK"
}

# Expected signal pins
# PIPE pins take their layer and place along the edge from the pin order,
# whose last column is the die's x or y. The other groups are listed in the
# order in which the pin script spreads them, with edges and layers in
# link_tracker's frame.
proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

set pipe_pins [dict create]
set order_axis ""
set order_file [open $pin_order]
while {[gets $order_file line] >= 0} {
    regexp {^Order\s+Port\s+.*\sLayer\s+([xy]) \(um\)\s*$} $line -> order_axis
    if {[regexp {^(\d+)\s+(pipe_\S+)\s+.*\s(M\d)\s+([0-9.]+)\s*$} $line -> order name layer place]} {
        dict set pipe_pins $name [list $layer $place]
    }
}
close $order_file
if {$order_axis eq ""} {
    error "no table header with an x or y column in $pin_order"
}
if {[dict size $pipe_pins] != 566} {
    miss "$pin_order lists [dict size $pipe_pins] PIPE pins, expected 566"
}

set request [concat fab_req_valid fab_req_ready fab_req_last fab_link_up \
    [bits fab_req_header 96] [bits fab_req_data 256]]
set completion [lreverse [concat fab_cpl_valid fab_cpl_ready fab_cpl_last \
    [bits fab_cpl_header 96] [bits fab_cpl_data 256]]]
set core {core_rst_n core_clk}
set scan {scan_clk scan_mode scan_en}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# edge, layers, and the coordinate that grows along the list
set groups [dict create \
    request    [list east  {M4 M6} y $request] \
    completion [list east  {M4 M6} y $completion] \
    core       [list north {M5}    x $core] \
    scan       [list south {M5}    x $scan]]
set expected [dict create]
dict for {name place} $pipe_pins {
    dict set expected $name [list pipe [dict get $edge_map west] [lindex $place 0]]
}
dict for {group entry} $groups {
    lassign $entry edge layers axis names
    set layers [lmap layer $layers {dict get $pin_layer_map $layer}]
    foreach name $names {
        dict set expected $name [list $group [dict get $edge_map $edge] $layers]
    }
}

# Signal pins as read
set found [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
        dict set supplies $name [list $type $mterm]
        continue
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    dict set found $name $shapes
}

set tolerance 0.002
proc edge_of {x0 y0 x1 y1} {
    global width height tolerance
    set edges {}
    if {$x0 < $tolerance} { lappend edges west }
    if {$x1 > $width - $tolerance} { lappend edges east }
    if {$y0 < $tolerance} { lappend edges south }
    if {$y1 > $height - $tolerance} { lappend edges north }
    return $edges
}

set centres [dict create]
dict for {name want} $expected {
    if {![dict exists $found $name]} {
        miss "pin $name is missing"
        continue
    }
    set shapes [dict get $found $name]
    if {[llength $shapes] != 1} {
        miss "pin $name has [llength $shapes] shapes, expected 1"
        continue
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    lassign $want group edge layers
    if {[edge_of $x0 $y0 $x1 $y1] ne $edge} {
        miss "pin $name lies on '[edge_of $x0 $y0 $x1 $y1]', expected $edge"
    }
    if {[lsearch -exact $layers $layer] < 0} {
        miss "pin $name is on $layer, expected $layers"
    }
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$pin_frame_turn == 0} {
        dict set centres $name [list $x $y]
    } else {
        dict set centres $name [list $y [expr {$width - $x}]]
    }
    if {$group eq "pipe"} {
        set place [expr {$order_axis eq "x" ? $x : $y}]
        set listed [lindex [dict get $pipe_pins $name] 1]
        if {abs($place - $listed) > $tolerance} {
            miss [format "pin %s at %s = %.3f, the pin order gives %.3f" $name $order_axis $place $listed]
        }
    }
}
dict for {name shapes} $found {
    if {![dict exists $expected $name]} {
        miss "pin $name is not in the pin plan"
    }
}

# Order along each edge and the halves of the east edge, in the frame
set middle [expr {($pin_frame_turn == 0 ? $height : $width) / 2.0}]
dict for {group entry} $groups {
    lassign $entry edge layers axis names
    set index [expr {$axis eq "x" ? 0 : 1}]
    set edge [dict get $edge_map $edge]
    set previous ""
    foreach name $names {
        if {![dict exists $centres $name]} {
            set previous ""
            continue
        }
        set position [lindex [dict get $centres $name] $index]
        if {$previous ne "" && $position <= [lindex $previous 1]} {
            miss "pin $name is not after [lindex $previous 0] along the $edge edge"
        }
        set previous [list $name $position]
        if {$group eq "request" && $position < $middle} {
            miss "pin $name is in the [dict get $edge_map south] half"
        }
        if {$group eq "completion" && $position > $middle} {
            miss "pin $name is in the [dict get $edge_map north] half"
        }
    }
}
puts "signal pins: [dict size $found] read, [dict size $expected] in the plan"

# Supply pins and the bump plan
# Every feed point of the IR-drop analysis must land on an M9 shape of its
# net, or the drop figure assumes bumps that the chip cannot place there.
set points_file [open $power_sources]
set points_text [read $points_file]
close $points_file
foreach {net type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $net]} {
        miss "supply pin $net is missing"
        continue
    }
    lassign [dict get $supplies $net] read_type mterm
    if {$read_type ne $type} {
        miss "supply pin $net is $read_type, expected $type"
    }
    set straps {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne "M9"} {
                miss "supply pin $net has a shape on $layer"
                continue
            }
            lappend straps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    if {![regexp "sources\\.$net = \\\[(\[^\n\]*)\\\]" $points_text -> points]} {
        miss "no feed points of $net in $power_sources"
        continue
    }
    set landed 0
    set total 0
    foreach {layer x y} [regsub -all {[\[\]",]} $points " "] {
        incr total
        set on_strap 0
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set on_strap 1
                break
            }
        }
        if {$layer ne "M9" || !$on_strap} {
            miss "feed point of $net at ($x, $y) on $layer lands on no M9 shape of $net"
        } else {
            incr landed
        }
    }
    puts "supply pin $net: [llength $straps] M9 shapes, $landed of $total feed points on them"
}
foreach name [dict keys $supplies] {
    if {$name ni {VDD VSS}} {
        miss "unexpected supply pin $name"
    }
}

# Obstructions
# Chip routing must stay off M1 to M7 over the block, so each of those layers
# must be covered, and M9, which holds only the supply pins, must be open.
# Coverage is sampled on a 1 um grid.
set obstructions [dict create]
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] \
        [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set samples 0
    set covered 0
    for {set x 0.5} {$x < $width} {set x [expr {$x + 1.0}]} {
        for {set y 0.5} {$y < $height} {set y [expr {$y + 1.0}]} {
            incr samples
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    incr covered
                    break
                }
            }
        }
    }
    set share [expr {100.0 * $covered / $samples}]
    puts [format "obstruction on %s: %d shapes, %.1f%% of the outline" $layer [llength $boxes] $share]
    if {$layer ni {M8 M9} && $share < 99.0} {
        miss "$layer is not obstructed over the block"
    }
    if {$layer eq "M9" && [llength $boxes] > 0} {
        miss "M9 is obstructed over the supply pins"
    }
}

if {$misses > 0} {
    puts "LEF READBACK FAIL: $misses misses in $block_lef"
    exit 1
}
puts "LEF READBACK PASS: $block_lef"
