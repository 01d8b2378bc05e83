# Before the clock tree
#
# The tree builder gives the SRAMs a macro tree of their own, which clocked them
# well before the registers. We take their clock pins off the net here and
# hang them on leaves of the register tree afterwards (cts_post.tcl).

source $::env(WRP_TCL)/setup.tcl

# Clock wires are estimated on M5 (19 ohm/um), not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

lassign [wrp_find_macros] banks mesh
set ::wrp_macro_clock_pins {}
foreach inst [concat [dict values $banks] [list $mesh]] {
    foreach pin {rclk wclk clk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend ::wrp_macro_clock_pins [list $iterm [wrp_clock_port $iterm]]
        $iterm disconnect
    }
}
utl::info FLW 940 "[llength $::wrp_macro_clock_pins] macro clock pins held off the tree"
