# Liberty timing models of wrp at one corner, a late one and an early one

source [file join [file dirname [info script]] views_common.tcl]

# Output arcs of a model written by write_timing_model: the ports with their
# own capacitance, load index and clocks, and each arc with its tables
proc views_output_arcs {text} {
    set ports {}
    set groups {}
    set values {}
    set points ""
    set pin ""
    set direction ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(bus|cell)\s*\(} $line]} {
            set pin ""
            continue
        }
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
            set direction ""
            set capacitance ""
            continue
        }
        if {$pin eq ""} {
            continue
        }
        regexp {^\s*direction : (\w+);} $line -> direction
        regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> capacitance
        if {$direction ne "output"} {
            continue
        }
        if {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set related ""
            set type ""
            continue
        }
        regexp {^\s*related_pin : "([^"]+)";} $line -> related
        if {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
            if {$type ni {rising_edge combinational}} {
                error "output $pin has an arc of type $type, which the sweep does not time"
            }
            if {$related eq ""} {
                error "output $pin has an arc without a related pin"
            }
            lappend groups [list $pin $related $type]
            set clocks {}
            if {[dict exists $ports $pin clocks]} {
                set clocks [dict get $ports $pin clocks]
            }
            if {$type eq "rising_edge"} {
                lappend clocks $related
            }
            dict set ports $pin clocks $clocks
            if {$capacitance eq ""} {
                error "output $pin has no capacitance"
            }
            dict set ports $pin capacitance $capacitance
            continue
        }
        if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)} $line -> table template]} {
            if {$template eq "scalar"} {
                error "output $pin has a scalar $table, which the sweep does not time"
            }
            continue
        }
        if {[regexp {^\s*index_1\("([^"]*)"\);} $line -> index]} {
            set index [lmap value [split $index ","] {string trim $value}]
            if {[dict exists $ports $pin index] && [dict get $ports $pin index] != $index} {
                error "output $pin has arcs with different load points"
            }
            dict set ports $pin index $index
            if {$points eq ""} {
                set points [llength $index]
            } elseif {$points != [llength $index]} {
                error "output $pin has [llength $index] load points, others $points"
            }
            continue
        }
        if {[regexp {^\s*values\("([^"]*)"\);} $line -> numbers]} {
            dict set values $pin $related $table $numbers
        }
    }
    foreach group $groups {
        lassign $group pin related type
        foreach table {cell_rise cell_fall rise_transition fall_transition} {
            if {![dict exists $values $pin $related $table]} {
                error "arc $related -> $pin has no $table"
            }
        }
    }
    foreach pin [dict keys $ports] {
        if {[llength [dict get $ports $pin clocks]] > 1} {
            error "output $pin has arcs from several clocks"
        }
    }
    if {[llength $groups] == 0} {
        error "the model has no output arcs"
    }
    return [dict create ports $ports groups $groups values $values points $points]
}

# The same model with the output arcs' load points and values replaced, and
# a new library name
proc views_replace_tables {text library tables} {
    set lines {}
    set replaced 0
    set pin ""
    set related ""
    set table ""
    foreach line [split $text "\n"] {
        if {[regexp {^library \(} $line]} {
            set line "library ($library) \{"
        } elseif {[regexp {^\s*(bus|cell)\s*\(} $line]} {
            set pin ""
        } elseif {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
            set related ""
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set related ""
            set table ""
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
        } elseif {[regexp {^(\s*)(index_1|values)\(} $line -> indent kind] && [dict exists $tables $pin $related $table]} {
            lassign [dict get $tables $pin $related $table] points values
            if {$kind eq "index_1"} {
                set line "${indent}index_1(\"[join [lmap point $points {format %.5f $point}] {, }]\");"
            } else {
                set line "${indent}values(\"[join [lmap value $values {format %.5f $value}] ,]\");"
                incr replaced
            }
        }
        lappend lines $line
    }
    set expected 0
    dict for {pin by_related} $tables {
        dict for {related by_table} $by_related {
            incr expected [dict size $by_table]
        }
    }
    if {$replaced != $expected} {
        error "replaced $replaced tables of $expected"
    }
    return [join $lines "\n"]
}

# Linear interpolation in a table, extended beyond its ends
proc views_interpolate {index values load} {
    set last [expr {[llength $index] - 2}]
    for {set step 0} {$step < $last && $load > [lindex $index [expr {$step + 1}]]} {incr step} {
    }
    set low [lindex $index $step]
    set high [lindex $index [expr {$step + 1}]]
    set fraction [expr {($load - $low) / ($high - $low)}]
    return [expr {[lindex $values $step] + $fraction * ([lindex $values [expr {$step + 1}]] - [lindex $values $step])}]
}

# Worst arrival at each output, as a dict, from a clock to a copy of a clock
proc views_arrivals {from ports rf min_max capture} {
    set ends [find_timing_paths -from $from -${rf}_to [get_ports $ports] -path_delay $min_max \
        -group_path_count [expr {4 * [llength $ports]}] -endpoint_path_count 1]
    set found {}
    foreach end $ends {
        if {[get_name [$end target_clk]] ne $capture} {
            continue
        }
        set port [get_full_name [$end pin]]
        if {[dict exists $found $port]} {
            error "two $min_max $rf path ends at $port"
        }
        dict set found $port [sta::time_sta_ui [$end data_arrival_time]]
    }
    foreach port $ports {
        if {![dict exists $found $port]} {
            error "no $min_max $rf path to $port"
        }
    }
    return $found
}

set corner $::env(WRP_VIEWS_CORNER)
set out [views_input WRP_VIEWS_OUT]
set work [views_input WRP_VIEWS_WORK]
set spef [views_input WRP_VIEWS_SPEF]
views_load_corner [views_input WRP_VIEWS_ODB] [views_input WRP_VIEWS_LIBS] $spef [views_input WRP_VIEWS_SDC]

# Skeleton model
# write_timing_model gives every output arc the latest arrival only, so its
# model serves setup but not hold. Its ports, checks and clock tree arcs are
# kept, and the output arcs get the block's own arrivals below.
set skeleton $work/wrp_${corner}_skeleton.lib
file delete $skeleton
write_timing_model -library_name wrp_$corner -cell_name wrp $skeleton
views_written $skeleton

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
views_through_probes $views_through
foreach row [views_through_slacks $views_through] {
    puts $channel [list through {*}$row]
}
close $channel
views_written $figures

# Output arcs of the skeleton
set channel [open $skeleton]
set skeleton_text [read $channel]
close $channel
set arcs [views_output_arcs $skeleton_text]
puts "skeleton: [dict size [dict get $arcs ports]] outputs with arcs, [llength [dict get $arcs groups]] arcs"

# Port constraints for the sweep
# The model's SDC has no port delays. Each output gets a zero output delay
# against a copy of the clock of its arcs, and each combinational arc's
# input a zero input delay against a clock of its own.
set clocked {}
dict for {port port_arcs} [dict get $arcs ports] {
    foreach related [dict get $port_arcs clocks] {
        dict lappend clocked $related $port
    }
}
foreach clock [dict keys $clocked] {
    set edges [lmap edge [[get_clocks $clock] waveform] {sta::time_sta_ui $edge}]
    if {[lindex $edges 0] != 0} {
        error "clock $clock does not rise at time zero, so its arcs would need the edge subtracted"
    }
    create_clock -name copy_$clock -period [get_property [get_clocks $clock] period] -waveform $edges
    set_output_delay 0 -clock copy_$clock -add_delay [get_ports [dict get $clocked $clock]]
}
set combinational 0
foreach group [dict get $arcs groups] {
    lassign $group port related type
    if {$type eq "combinational"} {
        set clock [lindex [dict get $arcs ports $port clocks] 0]
        if {$clock eq ""} {
            error "output $port has a combinational arc but no clock to time it against"
        }
        incr combinational
        create_clock -name comb_$combinational -period [get_property [get_clocks $clock] period]
        set_input_delay 0 -clock comb_$combinational -add_delay [get_ports $related]
        dict set launch $port $related [get_clocks comb_$combinational]
    }
}

# Load points
# A model's table is indexed by the net's whole capacitance, which includes
# the output pin's own (the block's wire to the port), so no smaller load can
# occur at the top. The skeleton's points below it are moved to points spread
# evenly from it to the first point above, and every point is timed on the
# block with the rest as the port's external load.
set points {}
dict for {port port_arcs} [dict get $arcs ports] {
    set own [dict get $port_arcs capacitance]
    set index [dict get $port_arcs index]
    set below 0
    while {$below < [llength $index] && [lindex $index $below] <= $own} {
        incr below
    }
    if {$below == [llength $index]} {
        error "every load point of $port lies below its own capacitance $own"
    }
    set first [lindex $index $below]
    set moved {}
    for {set step 0} {$step < $below} {incr step} {
        lappend moved [expr {$own + ($first - $own) * $step / double($below)}]
    }
    dict set points $port [concat $moved [lrange $index $below end]]
}

# Load sweep
set measured {}
for {set step 0} {$step < [dict get $arcs points]} {incr step} {
    dict for {port port_points} $points {
        set_load [expr {max([lindex $port_points $step] - [dict get $arcs ports $port capacitance], 0.0)}] \
            [get_ports $port]
    }

    # OpenSTA keeps a net's reduced parasitics when its port load changes,
    # so the extraction is read again for every step.
    read_spef $spef
    foreach rf {rise fall} {
        foreach min_max {min max} {
            dict for {clock ports} $clocked {
                set found [views_arrivals [get_clocks $clock] $ports $rf $min_max copy_$clock]
                foreach port $ports {
                    dict set measured $port $clock $rf $min_max $step [dict get $found $port]
                }
            }
            foreach group [dict get $arcs groups] {
                lassign $group port related type
                if {$type eq "combinational"} {
                    set clock [lindex [dict get $arcs ports $port clocks] 0]
                    set found [views_arrivals [dict get $launch $port $related] [list $port] $rf $min_max copy_$clock]
                    dict set measured $port $related $rf $min_max $step [dict get $found $port]
                }
                set slew [get_property [get_ports $port] slew_${min_max}_$rf]
                if {![string is double -strict $slew] || $slew <= 0} {
                    error "no $min_max $rf slew at $port"
                }
                dict set measured $port $related ${rf}_slew $min_max $step $slew
            }
        }
    }

    # Paths the sweep might miss
    # The first step has no external load. The worst arrival at each output
    # from any startpoint, macros included, must be one that the sweep found.
    if {$step > 0} {
        continue
    }
    set missed {}
    dict for {port port_arcs} [dict get $arcs ports] {
        set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
        foreach rf {rise fall} {
            foreach min_max {min max} {
                set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
                if {$path eq "NULL"} {
                    error "no $min_max $rf arrival at $port"
                }
                set worst [sta::time_sta_ui [$path arrival]]
                set found ""
                foreach group [dict get $arcs groups] {
                    lassign $group group_port related type
                    if {$group_port eq $port} {
                        set value [dict get $measured $port $related $rf $min_max 0]
                        if {$found eq "" || ($min_max eq "max" ? $value > $found : $value < $found)} {
                            set found $value
                        }
                    }
                }
                if {abs($worst - $found) > 0.05} {
                    lappend missed [format "%s %s %s: %.2f ps from any startpoint, %.2f ps in the sweep" \
                        $port $min_max $rf $worst $found]
                }
            }
        }
    }
    if {[llength $missed] > 0} {
        error "the sweep misses paths:\n[join $missed \n]"
    }
    puts "sweep: the worst arrival at every output with no external load is one of its arcs"
}
puts "sweep: [dict get $arcs points] load points timed"

# Tables
set tables {}
set late_change 0.0
foreach group [dict get $arcs groups] {
    lassign $group port related type
    set port_points [dict get $points $port]
    foreach {table quantity} {cell_rise rise cell_fall fall rise_transition rise_slew fall_transition fall_slew} {
        foreach min_max {min max} {
            set values {}
            for {set step 0} {$step < [llength $port_points]} {incr step} {
                lappend values [dict get $measured $port $related $quantity $min_max $step]
            }
            dict set tables $min_max $port $related $table [list $port_points $values]
        }
    }
    foreach table {cell_rise cell_fall} {
        set skeleton_values [split [dict get $arcs values $port $related $table] ","]
        lassign [dict get $tables max $port $related $table] port_points values
        foreach load $port_points value $values {
            set old [views_interpolate [dict get $arcs ports $port index] $skeleton_values $load]
            set late_change [expr {max($late_change, abs($value - $old))}]
        }
    }
}
puts [format "skeleton: latest arrivals differ from the sweep's by up to %.1f ps" $late_change]

# Models
foreach min_max {max min} {
    set model $out/wrp_${corner}_$min_max.lib
    file delete $model
    set channel [open $model w]
    puts -nonewline $channel [views_replace_tables $skeleton_text wrp_${corner}_$min_max [dict get $tables $min_max]]
    close $channel
    views_written $model
}
