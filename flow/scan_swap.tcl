source [file join [file dirname [info script]] common.tcl]
read_checkpoint 2_1_floorplan

# SCAN FLOPS
# The kit's scan flop SDFH has the same QN output as the DFFHQN that synthesis maps to, so
# each flop is rebuilt in place as the SDFH of its drive and flavour, keeping its name, D,
# CLK and QN. SE goes to scan_en; SI is left open until the chains are stitched by location.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

# Every register must now be a scan flop
set left {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend left [$inst getName]
    }
}
if {[llength $left]} {
    error "[llength $left] registers without a scan twin, such as [lindex $left 0]"
}
puts "scan swap: $swapped flops"

write_checkpoint 2_2_scan_swap
