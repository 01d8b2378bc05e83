# Consistency read of the hand-off views
#
# The abstract and both timing models are read as one macro in a wrapper that
# brings every pin out. The probed ports are then timed on the models exactly
# as views_liberty.tcl timed them on the flat block at the same corner.

source [file join [file dirname [info script]] views_common.tcl]

set out [views_input WRP_VIEWS_OUT]
set work [views_input WRP_VIEWS_WORK]
set report $::env(WRP_VIEWS_READ_OUT)
set corners {SS FF}
file delete $report

# Abstract
read_lef [views_input WRP_VIEWS_TECH_LEF]
read_lef [views_input WRP_VIEWS_LEF]
set master [[ord::get_db] findMaster wrp]
if {$master eq "NULL"} {
    error "the abstract has no macro wrp"
}

# Wrapper
# Ports are grouped into buses by name, with the abstract's direction.
set widths {}
set directions {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
        dict set widths $name [expr {$bit + 1}]
    }
    dict set directions $name [string tolower [$mterm getIoType]]
}
set wrapper $work/wrp_wrapper.v
set channel [open $wrapper w]
puts $channel "module wrp_wrapper ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $channel "    [dict get $directions $name] $range$name;"
}
set connections {}
foreach name [dict keys $widths] {
    lappend connections ".$name\($name\)"
}
puts $channel "    wrp u_wrp ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
views_written $wrapper

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [views_input WRP_VIEWS_LIB_$corner]
}
read_verilog $wrapper
link_design wrp_wrapper

# Pins of the abstract against the ports of each model
set lines {}
set pin_count [expr {[llength [$master getMTerms]] - [llength $supplies]}]
lappend lines [format "abstract: %.2f x %.2f um, %d signal pins, supplies %s" \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $pin_count [join $supplies {, }]]
foreach corner $corners {
    set library [get_name [lindex [get_libs wrp_$corner] 0]]
    set missing {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [get_lib_pins -quiet $library/wrp/[$mterm getName]] eq ""} {
            lappend missing [$mterm getName]
        }
    }
    lappend lines [format "model %s: %d of the %d signal pins of the abstract found %s" \
        $corner [expr {$pin_count - [llength $missing]}] $pin_count [lrange $missing 0 9]]
}

# Clocks, from the block's own figures
set block_figures {}
foreach corner $corners {
    set channel [open [views_input WRP_VIEWS_PORTS_$corner]]
    foreach line [split [string trim [read $channel]] "\n"] {
        switch [lindex $line 0] {
            clock {
                lassign $line kind name period
                if {[llength [get_clocks -quiet $name]] == 0} {
                    create_clock -name $name -period $period [get_ports $name]
                    # The model carries the block's clock tree as a clock
                    # path, which counts only on a propagated clock.
                    set_propagated_clock [get_clocks $name]
                }
            }
            load {
                lassign $line kind port load
                set_load $load [get_ports $port]
            }
            port {
                lassign $line kind port clock check slack
                dict set block_figures $corner $port $check $slack
            }
            default {
                error "unknown line in the block's port figures: $line"
            }
        }
    }
    close $channel
}
views_port_probes $views_probes

# Table
lappend lines ""
lappend lines "Slack at the port against a clock of its own with no external delay, derate or uncertainty (ps)."
lappend lines "Input setup time = period - setup slack, hold time = -hold slack;"
lappend lines "output delay = period - setup slack (latest), hold slack (earliest)."
lappend lines ""
lappend lines [format "%-6s %-16s %-4s %-8s %-5s %9s %9s %7s" corner port dir clock check block model diff]
foreach corner $corners {
    foreach row [views_port_slacks $views_probes clock $corner] {
        lassign $row port clock check model
        if {![dict exists $block_figures $corner $port $check]} {
            error "no block figure for $port $check at $corner"
        }
        set block [dict get $block_figures $corner $port $check]
        set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "in" : "out"}]
        lappend lines [format "%-6s %-16s %-4s %-8s %-5s %9.1f %9.1f %7.1f" \
            $corner $port $direction $clock $check $block $model [expr {$model - $block}]]
    }
}

set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
views_written $report
