# Worst paths of the stepper loop at one corner, on extracted parasitics
#
# The loop starts at the stepper's current-group registers, as in
# loop_paths.tcl, and ends at the data and clock-gate enable pins of every
# stepper register. The scan inputs (SI) are left out: the chain carries no
# loop traffic, and its hold is judged by the full sign-off.

source [file join [file dirname [info script]] views_common.tcl]

set corner $::env(WRP_LOOP_CORNER)
set out $::env(WRP_LOOP_OUT)
file delete $out $out.row
views_load_corner [views_input WRP_LOOP_ODB] [views_input WRP_LOOP_LIBS] \
    [views_input WRP_LOOP_SPEF] [views_input WRP_LOOP_SDC]

set loop_start [get_cells {u_stepper.cur_served* u_stepper.cur_valid* u_stepper.cur_fits* u_stepper.cur_xr*
    u_stepper.cur_yr* u_stepper.cur_negative* u_stepper.cur_box_ok* u_stepper.stop_hold*}]
set loop_end {}
foreach pin [get_pins -of_objects [get_cells u_stepper.*]] {
    if {[regexp {/(D|ENA)$} [get_full_name $pin]]} {
        lappend loop_end $pin
    }
}
if {[llength $loop_start] == 0 || [llength $loop_end] == 0} {
    error "loop_corners: no stepper loop registers found"
}
set starts {}
foreach cell $loop_start {
    dict set starts [get_full_name $cell] 1
}

set rows [list [list $corner parasitics $::env(WRP_LOOP_SPEF)]]
foreach {check kind} {setup max hold min} {
    set ends [find_timing_paths -from $loop_start -to $loop_end -path_delay $kind \
        -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        error "loop_corners: no $check path through the loop at $corner"
    }

    # Pins run from the endpoint back to the clock source. Count the drivers
    # up to the start register's output.
    set stages 0
    set start ""
    foreach pin [[$worst path] pins] {
        if {[$pin is_driver]} {
            set cell [get_full_name [$pin instance]]
            if {[dict exists $starts $cell]} {
                set start $cell
                break
            }
            incr stages
        }
    }
    if {$start eq ""} {
        error "loop_corners: the $check path at $corner does not start in the loop"
    }
    set slack [format %.1f [sta::time_sta_ui [$worst slack]]]
    lappend rows [list $corner $check $slack $stages $start [get_full_name [$worst pin]]]

    puts "loop_corners: $corner $check $slack ps"
    report_checks -from $loop_start -to $loop_end -path_delay $kind -fields {fanout} -digits 1 >> $out
}

# Clock arrival at the registers: earliest, mean and latest
report_clock_latency -clocks [all_clocks] -digits 1 >> $out
foreach clock [all_clocks] {
    set name [get_name $clock]
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -digits 1
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*(\S+)\s+(\S+) latency$} $text -> earliest latest]} {
        error "loop_corners: no latency of $name in the report"
    }
    lappend rows [list $corner clock $name $earliest [format %.1f [mean_clock_arrival $name]] $latest]
}

set channel [open $out.row w]
foreach row $rows {
    puts $channel [join $row "\t"]
}
close $channel
views_written $out
views_written $out.row
