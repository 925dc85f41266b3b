# Scan flop swap, ahead of placement
source [file dirname [info script]]/stage.tcl
load_stage 3_pins

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

# Every register must have a scan twin of the same edge, drive and flavor. The
# DFFHQN and DFFLQN flops map onto SDFH and SDFL, all with an inverted output
# only, so no logic changes. Any other register kind is refused here.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DLL|DHL)} $master]} {
        continue
    }
    if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive flavor]} {
        if {![string match SDF* $master]} {
            lappend refused "[$inst getName] ($master)"
        }
        continue
    }

    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavor}] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

if {[llength $refused] > 0} {
    puts [join $refused \n]
    error "[llength $refused] registers have no scan twin"
}
puts "scan flops: $swapped swapped"

save_stage 4_scan
