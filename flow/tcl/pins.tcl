# Pin placement by interface
#
# AXI read master on the west edge below the mesh RAM, and the stream on the
# east edge, where the data enters and leaves. Everything else is on the south
# edge, west of the south bank row: sideband, scan and the core reset at the
# west end, then core_clk, then the AHB slave and hclk.

source $::env(WRP_TCL)/setup.tcl

set block [ord::get_db_block]
lassign [wrp_find_macros] banks mesh

set die [$block getDieArea]
set south_start [wrp_um [$die xMin]]
set south_end [wrp_um [$die xMax]]
dict for {index inst} $banks {
    set south_end [expr {min($south_end, [wrp_um [[$inst getBBox] xMin]])}]
}
set south_end [expr {$south_end - 2.0}]
set south_span [expr {$south_end - $south_start}]
foreach {group from to} {core 0.0 0.38 clock 0.40 0.44 ahb 0.46 1.0} {
    set region($group) [format "bottom:%.3f-%.3f" \
        [expr {$south_start + $from * $south_span}] [expr {$south_start + $to * $south_span}]]
}

# West and east edges
set west_top [expr {[wrp_um [[$mesh getBBox] yMin]] - 1.0}]
set_io_pin_constraint -pin_names [get_ports m_axi_*] -region [format "left:%.3f-%.3f" [wrp_um [$die yMin]] $west_top]
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:*

# South edge
# Left to the pin placer, each group packed at two tracks' pitch at its east end
# (40 pins in 3.5 um, 75 AHB pins in 10 um), and their buffers and the AHB
# inputs' hold buffers crowded one spot, which the router never cleared. We spread each group evenly over its span instead, in the
# order of the mean x of the cells on each pin's net after global placement.
set m5 [[ord::get_db_tech] findLayer M5]
set tracks [[$block findTrackGrid $m5] getGridX]
set pin_y [expr {[wrp_um [$die yMin]] + 0.042}]

proc wrp_net_mean_x {bterm} {
    set net [$bterm getNet]
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set sum [expr {$sum + $x}]
        incr count
    }
    if {$count == 0} {
        return 0.0
    }
    return [expr {$sum / $count}]
}

proc wrp_spread_pins {pattern from to tracks pin_y} {
    set pins {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach glob $pattern {
            if {[string match $glob [$bterm getName]]} {
                lappend pins [list [$bterm getName] [wrp_net_mean_x $bterm]]
                break
            }
        }
    }
    set pins [lsort -real -index 1 $pins]
    set count [llength $pins]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach pin $pins {
        set target [wrp_dbu [expr {$from + ($index + 0.5) * $step}]]
        set best [lindex $tracks 0]
        foreach track $tracks {
            if {abs($track - $target) < abs($best - $target)} {
                set best $track
            }
        }
        place_pin -pin_name [lindex $pin 0] -layer M5 -location [list [wrp_um $best] $pin_y] -force_to_die_boundary
        incr index
    }
    utl::info FLW 930 [format "%d pins %s spread over x %.2f to %.2f um, %.2f um apart" \
        $count $pattern $from $to $step]
}

foreach {group from to} {core 0.0 0.38 ahb 0.46 1.0} {
    set span($group) [list [expr {$south_start + 1.0 + $from * $south_span}] [expr {$south_start + $to * $south_span}]]
}
wrp_spread_pins {sb_* scan_* core_rst_n} {*}$span(core) $tracks $pin_y
wrp_spread_pins {ahb_* hclk} {*}$span(ahb) $tracks $pin_y
set_io_pin_constraint -pin_names [get_ports core_clk] -region $region(clock)
