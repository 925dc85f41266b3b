# Placed design in CI: constraints that match nothing, unconstrained endpoints,
# macros off the legal placement, and supplies not joined to the grid. The
# make rule fails on any warning that this session prints.
source [file dirname [info script]]/../flow/stage.tcl
load_stage 7_placed
read_libraries

puts "CHECK constraints"
read_constraints

puts "CHECK endpoints"
check_setup -verbose

puts "CHECK macros"
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
        set status [$inst getPlacementStatus]
        if {$status ne "FIRM" && $status ne "LOCKED"} {
            puts "Warning: macro [$inst getName] is $status"
        }
    }
}
puts "macros: $macros"
check_placement -verbose

puts "CHECK supplies"
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "CHECK done"
