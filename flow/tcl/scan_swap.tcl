# Scan flops in place of the mapped ones
#
# OpenROAD's scan_replace crashes on asap7, and dbInst::swapMaster refuses a
# master with more pins, so each DFFHQN or DFFLQN is rebuilt as the LVT SDFH or
# SDFL of the same drive. Both have only QN, with QN = !D, so D, CLK and QN
# keep their nets. SE goes to scan_en and SI stays open until the stitch.

source $::env(WRP_TCL)/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive]} {
        continue
    }
    set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_L"]
    if {$scan_master eq "NULL"} {
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

set kept {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        lappend kept [[$inst getMaster] getName]
    }
}
if {[llength $kept]} {
    utl::error FLW 911 "no scan twin for [lsort -unique $kept]"
}
utl::info FLW 912 "swapped $swapped flops for scan flops"
