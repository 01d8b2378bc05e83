# Before the clock tree
#
# Each macro clock pin is driven by its own clock gate. The tree builder would
# give those gates a tree of their own, which clocked the SRAMs well before the
# registers, so we take the gates' clock inputs off the net here and hang them
# on leaves of the register tree afterwards (cts_post.tcl).

source $::env(WRP_TCL)/setup.tcl

# Clock wires are estimated on M5 (19 ohm/um), not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# A gate drives a 25 fF macro pin, so it gets the drive of the BUFx8 that fed
# the pin directly before the pins were gated.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

lassign [wrp_find_macros] banks mesh
set ::wrp_macro_clock_pins {}
foreach inst [concat [dict values $banks] [list $mesh]] {
    foreach pin {rclk wclk clk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set gate ""
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            utl::error FLW 943 "[$inst getName]/$pin is not driven by a clock gate"
        }
        $gate swapMaster $gate_master
        set gate_clock [$gate findITerm CLK]
        lappend ::wrp_macro_clock_pins [list $gate_clock [wrp_clock_port $gate_clock] $iterm]
        $gate_clock disconnect
    }
}
utl::info FLW 940 "[llength $::wrp_macro_clock_pins] macro clock gates held off the tree"
