# Liberty timing model of wrp at one corner

source [file join [file dirname [info script]] views_common.tcl]

set corner $::env(WRP_VIEWS_CORNER)
set out [views_input WRP_VIEWS_OUT]
set work [views_input WRP_VIEWS_WORK]
views_load_corner [views_input WRP_VIEWS_ODB] [views_input WRP_VIEWS_LIBS] \
    [views_input WRP_VIEWS_SPEF] [views_input WRP_VIEWS_SDC]

# Timing model
set model $out/wrp_$corner.lib
file delete $model
write_timing_model -library_name wrp_$corner -cell_name wrp $model
views_written $model

# The block's own slack at the probed ports, for the consistency read
set figures $work/ports_$corner.txt
file delete $figures
set channel [open $figures w]
foreach clock [all_clocks] {
    puts $channel [list clock [get_name $clock] [get_property $clock period]]
}
foreach {port clock} $views_probes {
    if {[get_property [get_ports $port] direction] eq "output"} {
        set load [sta::port_ext_pin_cap [get_ports $port] max]
        puts $channel [list load $port [format %.3f [sta::capacitance_sta_ui [lindex $load 0]]]]
    }
}
views_port_probes $views_probes
foreach row [views_port_slacks $views_probes registers] {
    puts $channel [list port {*}$row]
}
close $channel
views_written $figures
