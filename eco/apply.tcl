# Metal-only ECO, step 1: the change's connections on the routed database
# Every cell keeps its master and place. Only pins move between nets, and the
# wires of each net that changes are taken off for the router.
read_db $::env(START_ODB)
set block [ord::get_db_block]

# edit list
set channel [open $::env(EDITS)]
set edits [split [string trim [read $channel]] \n]
close $channel
set touched [dict create]
foreach line $edits {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        net {
            set name [lindex $fields 1]
            if {[$block findNet $name] ne "NULL"} {
                error "net $name exists already"
            }
            odb::dbNet_create $block $name
        }
        connect {
            lassign $fields - cell pin name
            set inst [$block findInst $cell]
            if {$inst eq "NULL"} {
                error "no cell $cell"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "no pin $pin on $cell"
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "no net $name"
            }
            # Spare cells and their tie nets are dont_touch, so that no
            # repair of the base flow used them; the fix lifts it for its pins.
            set keep [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
                set old_keep [$old isDoNotTouch]
                $old setDoNotTouch 0
                $iterm disconnect
                $old setDoNotTouch $old_keep
            }
            $iterm connect $net
            $inst setDoNotTouch $keep
            dict set touched $name 1
        }
        default {
            error "unknown edit: $line"
        }
    }
}

# the nets that the fix list names, and only those, change
set channel [open $::env(FIX_NETS)]
set listed [lsort [split [string trim [read $channel]] \n]]
close $channel
if {[lsort [dict keys $touched]] ne $listed} {
    error "the edits touch other nets than the fix list names"
}

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net setWireOrdered 0
}
puts "ECO edits: [llength $edits] lines, [dict size $touched] nets to route"

write_def $::env(RESULTS_DIR)/1_edited.def
write_db $::env(RESULTS_DIR)/1_edited.odb
