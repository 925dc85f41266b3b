# Metal-only ECO, step 2: route the fix's nets and nothing else
# The router would also move neighbours' and clock wires, so this runs in a
# scratch session. Every other net's wires become special wires, which the
# router treats as fixed obstacles, and only the nets of the fix are routed.
# The splice step takes their wiring back into the edited DEF.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/1_edited.def
set block [ord::get_db_block]

set channel [open $::env(FIX_NETS)]
set fix_nets [dict create]
foreach name [split [string trim [read $channel]] \n] {
    dict set fix_nets $name 1
}
close $channel

# other nets' wires to special wires
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[dict exists $fix_nets [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held as special wires: $held nets"

# the fix's nets
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose
detailed_route -output_drc $::env(RESULTS_DIR)/2_route_drc.rpt -droute_end_iter 64 -verbose 1

set routed 0
foreach name [dict keys $fix_nets] {
    set net [$block findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getWire] eq "NULL" && $pins > 1} {
        error "net $name has no wire"
    }
    if {$pins > 1} {
        incr routed
    }
}
puts "routed: $routed nets"
write_def $::env(RESULTS_DIR)/2_routed_fix.def
