# Constraints of one mode as read on the final layout
#
# The mode's SDC places each port budget at the register nearest the clock's
# mean arrival. Read here with SS and FF loaded together, it names the
# register nearest the mean at both, and write_sdc puts that pin in place of
# the query, so the view needs no other file.

source [file join [file dirname [info script]] views_common.tcl]

set mode_sdc [views_input WRP_VIEWS_MODE_SDC]
set view $::env(WRP_VIEWS_SDC_OUT)

define_corners SS FF
foreach lib [views_input WRP_VIEWS_LIBS_SS] {
    read_liberty -corner SS $lib
}
foreach lib [views_input WRP_VIEWS_LIBS_FF] {
    read_liberty -corner FF $lib
}
read_db [views_input WRP_VIEWS_ODB]
read_spef -corner SS [views_input WRP_VIEWS_SPEF_SS]
read_spef -corner FF [views_input WRP_VIEWS_SPEF_FF]
set ::clock_tree_built 1
read_sdc $mode_sdc

set written $view.new
file delete $view $written
write_sdc -no_timestamp $written
views_written $written

set channel [open $written]
set text [read $channel]
close $channel
file delete $written
set channel [open $view w]
puts $channel "# wrp, [file rootname [file tail $mode_sdc]], written by flow/tcl/views_sdc.tcl from $mode_sdc"
puts $channel "# on [file tail [file dirname $::env(WRP_VIEWS_ODB)]]/[file tail $::env(WRP_VIEWS_ODB)] with SS and FF loaded"
puts -nonewline $channel $text
close $channel
views_written $view
