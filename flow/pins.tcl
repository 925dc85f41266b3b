# Port placement by interface
# Positions are worked out in the frame of link_tracker, whose PIPE interface
# lies on the west edge, and turned into the layout's own outline by the
# settings' pin_frame_turn: 0 for link_tracker, 90 for link_tracker_south,
# whose edges lie 90 degrees counterclockwise of it (west to south, north to
# west, east to north, south to east). A frame coordinate along an edge is the
# die's y on the west and east edges and its x on the north and south edges.
source [file dirname [info script]]/stage.tcl
load_stage 2_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
switch $pin_frame_turn {
    0 {
        set die_width $die_x1
        set die_height $die_y1
        set core_x0 [ord::dbu_to_microns [$core xMin]]
        set core_y0 [ord::dbu_to_microns [$core yMin]]
        set core_y1 [ord::dbu_to_microns [$core yMax]]
    }
    90 {
        set die_width $die_y1
        set die_height $die_x1
        set core_x0 [ord::dbu_to_microns [$core yMin]]
        set core_y0 [expr {$die_x1 - [ord::dbu_to_microns [$core xMax]]}]
        set core_y1 [expr {$die_x1 - [ord::dbu_to_microns [$core xMin]]}]
    }
    default {
        error "pin frame turn $pin_frame_turn is not planned"
    }
}

proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# Spreads ports evenly along one edge of the frame between two coordinates, in
# list order, taking the layers in turn.
proc spread_pins {ports edge layers from to} {
    global die_width die_height die_x1 pin_frame_turn pin_layer_map
    set count [llength $ports]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
            error "port $port not found"
        }
        set position [expr {$from + ($index + 0.5) * $step}]
        set layer [dict get $pin_layer_map [lindex $layers [expr {$index % [llength $layers]}]]]
        if {$pin_frame_turn == 0} {
            switch $edge {
                west  { set location [list 0 $position] }
                east  { set location [list $die_width $position] }
                south { set location [list $position 0] }
                north { set location [list $position $die_height] }
            }
        } else {
            switch $edge {
                west  { set location [list [expr {$die_x1 - $position}] 0] }
                east  { set location [list [expr {$die_x1 - $position}] $die_width] }
                south { set location [list $die_x1 $position] }
                north { set location [list 0 $position] }
            }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Receive lanes
# The south half of the west edge holds eight bands, lane 0 southmost, each
# with its clock in the middle of its data bits.
set middle [expr {$die_height / 2.0}]
set band [expr {($middle - $core_y0) / 8.0}]
for {set lane 0} {$lane < 8} {incr lane} {
    set prefix pipe_rx${lane}
    set data [bits ${prefix}_data 32]
    set ports [concat [lrange $data 0 15] ${prefix}_clk ${prefix}_rst_n [lrange $data 16 31] \
        ${prefix}_data_valid ${prefix}_start_block [bits ${prefix}_sync_header 2]]
    set from [expr {$core_y0 + $lane * $band}]
    spread_pins $ports west {M4 M6} $from [expr {$from + $band}]
}

# Transmit bus
# North half of the west edge, lane 0 bits southmost, the clock and the
# block-wide bits in the middle.
set data [bits pipe_tx_data 256]
set ports [concat [lrange $data 0 127] pipe_tx_clk pipe_tx_rst_n pipe_tx_data_valid pipe_tx_start_block \
    [bits pipe_tx_sync_header 2] [lrange $data 128 255]]
spread_pins $ports west {M4 M6} $middle $core_y1

# Fabric request, east edge north half
# Handshake and status bits sit next to the middle, header then data above.
set ports [concat fab_req_valid fab_req_ready fab_req_last fab_link_up \
    [bits fab_req_header 96] [bits fab_req_data 256]]
spread_pins $ports east {M4 M6} $middle $core_y1

# Fabric completion, east edge south half
# Mirrored about the middle, so the handshake is again next to it.
set ports [concat fab_cpl_valid fab_cpl_ready fab_cpl_last [bits fab_cpl_header 96] [bits fab_cpl_data 256]]
spread_pins [lreverse $ports] east {M4 M6} $core_y0 $middle

# Core clock and reset, north edge middle
set x [expr {$die_width / 2.0}]
spread_pins {core_rst_n core_clk} north {M5} [expr {$x - 1.0}] [expr {$x + 1.0}]

# Scan ports
# Each chain's input sits next to its output. In link_tracker they lie on the
# south edge between the west column and the staging SRAMs. In
# link_tracker_south that edge is the east edge, where the staging SRAMs stand
# from the north edge down, so the ports lie between the lane bands' top and
# the lowest SRAM of the east edge.
set ports {scan_clk scan_mode scan_en}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
if {$pin_frame_turn == 0} {
    set staging_west $die_width
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
            set macro_y0 [ord::dbu_to_microns [[$inst getBBox] yMin]]
            set macro_x0 [ord::dbu_to_microns [[$inst getBBox] xMin]]
            if {$macro_y0 < $core_y0 + 1.0 && $macro_x0 < $staging_west} {
                set staging_west $macro_x0
            }
        }
    }
    spread_pins $ports south {M5} [expr {$core_x0 + 45.0}] [expr {$staging_west - 10.0}]
} else {
    set row 0.27
    set bands_top [expr {$core_x0 + floor($lane_band_depth_um / $row + 1e-6) * $row}]
    set east_macros_bottom $die_width
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {[ord::dbu_to_microns [$box xMax]] > $die_x1 - $core_y0 - 1.0} {
                set east_macros_bottom [expr {min($east_macros_bottom, [ord::dbu_to_microns [$box yMin]])}]
            }
        }
    }
    if {$east_macros_bottom - $bands_top < 10.0} {
        error "only [expr {$east_macros_bottom - $bands_top}] um for the scan ports on the east edge"
    }
    spread_pins $ports south {M5} [expr {$bands_top + 1.0}] [expr {$east_macros_bottom - 1.0}]
}

# Every port must now have a place.
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "port [$bterm getName] has no pin"
        incr unplaced
    }
}
if {$unplaced > 0} {
    error "$unplaced ports have no pin"
}

save_stage 3_pins
