# Consistency read of the hand-off views
#
# The abstract and the timing models are read as one macro in a wrapper that
# brings every pin out, the late model of each corner with -max and the early
# one with -min. The probed ports are then timed on the models exactly as
# views_liberty.tcl timed them on the flat block at the same corner, and the
# read fails where a model is more than 1 ps optimistic.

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
    read_liberty -corner $corner -max [views_input WRP_VIEWS_LIB_${corner}_MAX]
    read_liberty -corner $corner -min [views_input WRP_VIEWS_LIB_${corner}_MIN]
}
read_verilog $wrapper
link_design wrp_wrapper

# Pins of the abstract against the ports of each model
set lines {}
set pin_count [expr {[llength [$master getMTerms]] - [llength $supplies]}]
lappend lines [format "abstract: %.2f x %.2f um, %d signal pins, supplies %s" \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $pin_count [join $supplies {, }]]
foreach library [concat {*}[lmap corner $corners {list wrp_${corner}_max wrp_${corner}_min}]] {
    if {[llength [get_libs -quiet $library]] != 1} {
        error "no library $library among the models"
    }
    set missing {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [get_lib_pins -quiet $library/wrp/[$mterm getName]] eq ""} {
            lappend missing [$mterm getName]
        }
    }
    if {[llength $missing] > 0} {
        error "$library lacks [llength $missing] pins of the abstract: [lrange $missing 0 9]"
    }
    lappend lines [format "model %s: all %d signal pins of the abstract found" $library $pin_count]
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
            through {
                lassign $line kind input output clock check slack
                dict set block_figures $corner "$input>$output" $check $slack
            }
            default {
                error "unknown line in the block's port figures: $line"
            }
        }
    }
    close $channel
}
views_port_probes $views_probes
views_through_probes $views_through

# Table
set limit 1.0
lappend lines ""
lappend lines "Slack at the port against a clock of its own with no external delay, derate or uncertainty (ps)."
lappend lines "Input setup time = period - setup slack, hold time = -hold slack;"
lappend lines "output delay = period - setup slack (latest), hold slack (earliest)."
lappend lines "A model is optimistic where its slack exceeds the block's; more than $limit ps fails."
lappend lines ""
lappend lines [format "%-6s %-30s %-4s %-8s %-5s %9s %9s %7s  %s" corner port dir clock check block model diff verdict]
set optimistic {}
foreach corner $corners {
    set rows {}
    foreach row [views_port_slacks $views_probes clock $corner] {
        lassign $row port clock check model
        set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "in" : "out"}]
        lappend rows [list $port $direction $clock $check $model]
    }
    foreach row [views_through_slacks $views_through $corner] {
        lassign $row input output clock check model
        lappend rows [list "$input>$output" through $clock $check $model]
    }
    foreach row $rows {
        lassign $row port direction clock check model
        if {![dict exists $block_figures $corner $port $check]} {
            error "no block figure for $port $check at $corner"
        }
        set block [dict get $block_figures $corner $port $check]
        set diff [expr {$model - $block}]
        set verdict [expr {$diff > $limit ? "optimistic" : "safe"}]
        if {$diff > $limit} {
            lappend optimistic "$corner $port $check"
        }
        lappend lines [format "%-6s %-30s %-4s %-8s %-5s %9.1f %9.1f %7.1f  %s" \
            $corner $port $direction $clock $check $block $model $diff $verdict]
    }
}
lappend lines ""
lappend lines "[llength $optimistic] optimistic by more than $limit ps"

set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
views_written $report
if {[llength $optimistic] > 0} {
    error "the models are optimistic at [join $optimistic {, }]"
}
