# Hold buffers and hold endpoints of a routed wrp by cause, at the fast corner
#
#   WRP_HOLD_ODB=.../eco/6_final.odb WRP_BUILD=... WRP_FF_LIBS="..." [WRP_HOLD_REPORTS=dir] \
#       openroad -no_init -no_splash -exit -threads 4 tests/checks/hold_sources.tcl
#
# WRP_FF_LIBS holds the flow's BC_NLDM_LIB_FILES and ADDITIONAL_LIBS.

foreach variable {WRP_HOLD_ODB WRP_BUILD WRP_FF_LIBS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "hold_sources: $variable is not set"
    }
}
set root [file normalize [file join [file dirname [info script]] .. ..]]
set logs $::env(WRP_BUILD)/flow/logs/asap7/wrp/base
set spef $::env(WRP_BUILD)/signoff/full/parasitics/FF.spef
set sdc $root/constraints/wrp_func.sdc
foreach file [concat $::env(WRP_FF_LIBS) [list $::env(WRP_HOLD_ODB) $spef $sdc $logs/4_1_cts.log $logs/5_1_grt.log]] {
    if {![file readable $file]} {
        error "hold_sources: cannot read $file"
    }
}
set reports hold_sources
if {[info exists ::env(WRP_HOLD_REPORTS)] && $::env(WRP_HOLD_REPORTS) ne ""} {
    set reports $::env(WRP_HOLD_REPORTS)
}
file mkdir $reports

# Repair rounds and balance changes from the logs
proc wrp_log_lines {file pattern} {
    set channel [open $file]
    set found [regexp -all -inline -line $pattern [read $channel]]
    close $channel
    return $found
}
set counts {}
foreach {line count} [concat [wrp_log_lines $logs/4_1_cts.log {RSZ-0032\] Inserted (\d+) hold buffers}] \
    [wrp_log_lines $logs/5_1_grt.log {RSZ-0032\] Inserted (\d+) hold buffers}]] {
    lappend counts $count
}
set labels {tree1 tree2 route}
if {[llength $counts] != 3} {
    error "hold_sources: expected two hold repairs in 4_1_cts.log and one in 5_1_grt.log, found [llength $counts]"
}
set rehung {}
set gates {}
set loaded_nets {}
foreach {line buffer net} [wrp_log_lines $logs/4_1_cts.log {FLW-0946\].* with (\S+) on (\S+)$}] {
    dict set rehung $buffer 1
    lappend loaded_nets $net
}
foreach {line gate} [wrp_log_lines $logs/4_1_cts.log {FLW-0951\] (\S+): clock input moved}] {
    dict set rehung [string map {\\ {}} $gate] 1
    lappend gates $gate
}

# Design at the fast corner
suppress_message STA 1212
foreach lib $::env(WRP_FF_LIBS) {
    read_liberty $lib
}
read_db $::env(WRP_HOLD_ODB)
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set block [ord::get_db_block]

# Hold buffers by round
# The resizer numbers its buffers in the order it makes them, so the
# numbers of each repair round follow one another.
set numbers {}
set named 0
foreach inst [$block getInsts] {
    if {[regexp {^hold(\d+)$} [$inst getName] -> number]} {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            error "hold_sources: [$inst getName] is not a buffer"
        }
        lappend numbers $number
    } elseif {[string match *hold* [$inst getName]]} {
        incr named
    }
}
set numbers [lsort -integer $numbers]
if {[llength $numbers] != [tcl::mathop::+ {*}$counts]} {
    error "hold_sources: [llength $numbers] hold buffers in the database, the logs insert [join $counts +]"
}
set round_of {}
set first 0
foreach count $counts label $labels {
    set run [lrange $numbers $first [expr {$first + $count - 1}]]
    if {[lindex $run end] - [lindex $run 0] + 1 != $count} {
        error "hold_sources: the $label buffers are not numbered in one run"
    }
    foreach number $run {
        dict set round_of hold$number $label
    }
    incr first $count
}

# The database escapes brackets in names, and the timer does not.
proc wrp_pin_name {iterm} {
    return [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Clock branches that the balance step moved or loaded
set loaded_pins {}
foreach gate [lsort -unique $gates] {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
        error "hold_sources: no clock gate $gate of the balance step"
    }
    lappend loaded_nets [[[$inst findITerm CLK] getNet] getName]
}
foreach name $loaded_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "hold_sources: no net $name of the balance step"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set loaded_pins [wrp_pin_name $iterm] 1
        }
    }
}

# Tracing through buffers
proc wrp_is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# Non-buffer pins and ports that a net reaches through buffers
proc wrp_loads {net} {
    set found [lmap bterm [$net getBTerms] { string map {\\ {}} [$bterm getName] }]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[wrp_is_buffer [$iterm getInst]]} {
            lappend found {*}[wrp_loads [[[$iterm getInst] findITerm Y] getNet]]
        } else {
            lappend found [wrp_pin_name $iterm]
        }
    }
    return $found
}

# The non-buffer pin or port that drives an input pin through buffers
proc wrp_source {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [string map {\\ {}} [$bterm getName]]
        }
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            if {[wrp_is_buffer [$driver getInst]]} {
                return [wrp_source [[$driver getInst] findITerm A]]
            }
            return [wrp_pin_name $driver]
        }
    }
    return ""
}

# Series chains of hold buffers, each net with exactly one load
proc wrp_next {inst} {
    set net [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
        return ""
    }
    set load [[lindex $loads 0] getInst]
    return [expr {[dict exists $::round_of [$load getName]] ? $load : ""}]
}

set traced {}
set following {}
set next {}
dict for {name round} $round_of {
    set inst [$block findInst $name]
    set source [wrp_source [$inst findITerm A]]
    set loads [wrp_loads [[$inst findITerm Y] getNet]]
    if {$source eq "" || ![llength $loads]} {
        error "hold_sources: $name cannot be traced (source '$source', [llength $loads] loads)"
    }
    dict set traced $name [list $source [llength $loads]]
    set after [wrp_next $inst]
    if {$after ne ""} {
        dict set next $name [$after getName]
        dict set following [$after getName] 1
    }
}

# Cause group of an endpoint, by its pin and its startpoint
proc wrp_group {end_pin start_pin} {
    if {[$end_pin is_top_level_port]} {
        return output
    }
    set master [[sta::sta_to_db_inst [$end_pin instance]] getMaster]
    if {[$master isBlock]} {
        return [expr {[$master getName] eq "fakeram_256x128" ? "mesh" : "bank"}]
    }
    set pin [lindex [split [get_full_name $end_pin] /] end]
    if {$pin eq "SI"} {
        return scan
    }
    if {[$start_pin is_top_level_port]} {
        set port [get_full_name $start_pin]
        foreach {pattern interface} {m_axis_* stream m_axi_* axi ahb_* ahb sb_* sideband core_rst_n sideband} {
            if {[string match $pattern $port]} {
                return "input $interface"
            }
        }
        return "input other"
    }
    if {[[[sta::sta_to_db_inst [$start_pin instance]] getMaster] isBlock]} {
        return "macro output"
    }
    return [expr {$pin eq "D" ? "register" : "other $pin"}]
}

proc wrp_balance {pins} {
    set found ""
    foreach pin $pins {
        if {[$pin is_top_level_port]} {
            continue
        }
        if {[dict exists $::rehung [get_full_name [$pin instance]]]} {
            return rehung
        }
        if {[dict exists $::loaded_pins [get_full_name $pin]]} {
            set found loaded
        }
    }
    return $found
}

# One worst hold path, as a dict of ps figures. The launch of a port path is
# the port's arrival, which counts from the budget's reference register.
proc wrp_describe {end} {
    set end_pin [$end pin]
    set start_pin [get_property $end startpoint]
    set path_pins [[$end path] pins]
    set at [lsearch -exact $path_pins $start_pin]
    if {$at < 0} {
        error "hold_sources: [get_full_name $start_pin] is not on its own path to [get_full_name $end_pin]"
    }
    if {[$start_pin is_top_level_port]} {
        set launch [get_property [lindex [get_property $end points] 0] arrival]
        set launch_pins {}
    } else {
        set clock_pin [lindex $path_pins [expr {$at + 1}]]
        set launch [expr {[[sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise min] arrival] * 1e12}]
        set launch_pins [lrange $path_pins [expr {$at + 1}] end]
    }
    set capture [expr {[$end target_clk_delay] * 1e12}]
    set capture_path [$end target_clk_path]
    set capture_pins [expr {$capture_path eq "NULL" ? {} : [$capture_path pins]}]

    set buffers {}
    foreach point [get_property $end points] {
        set name [get_full_name [get_property $point pin]]
        lassign [split $name /] inst pin
        if {![dict exists $::round_of $inst]} {
            continue
        }
        if {$pin eq "A"} {
            set input [get_property $point arrival]
        } elseif {[info exists input]} {
            dict set buffers $inst [expr {[get_property $point arrival] - $input}]
            unset input
        }
    }
    return [dict create endpoint [get_full_name $end_pin] startpoint [get_full_name $start_pin] \
        group [wrp_group $end_pin $start_pin] slack [expr {[$end slack] * 1e12}] \
        launch $launch capture $capture needed [expr {[$end data_required_time] * 1e12 - $launch}] \
        margin [expr {[$end margin] * 1e12}] buffers $buffers \
        launch_balance [wrp_balance $launch_pins] capture_balance [wrp_balance $capture_pins]]
}

# Every hold endpoint's worst path
set endpoints {}
foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
    lappend endpoints [wrp_describe $end]
}
set endpoint_file [open $reports/endpoints.tsv w]
puts $endpoint_file "endpoint\tgroup\tslack\tlaunch\tcapture\tneeded\tmargin\tbuffers\tbuffer_delay\tstartpoint"
foreach entry $endpoints {
    set delays [dict values [dict get $entry buffers]]
    puts $endpoint_file [format "%s\t%s\t%.2f\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%.1f\t%s" [dict get $entry endpoint] \
        [dict get $entry group] [dict get $entry slack] [dict get $entry launch] [dict get $entry capture] \
        [dict get $entry needed] [dict get $entry margin] [llength $delays] \
        [tcl::mathop::+ 0 {*}$delays] [dict get $entry startpoint]]
}
close $endpoint_file

# Each chain's worst path through it
set buffers {}
dict for {name round} $round_of {
    if {[dict exists $following $name]} {
        continue
    }
    set ends [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "hold_sources: no hold path through $name"
    }
    set entry [wrp_describe [lindex $ends 0]]
    for {set member $name} {$member ne ""} {set member [expr {[dict exists $next $member] ? [dict get $next $member] : ""}]} {
        if {![dict exists $entry buffers $member]} {
            error "hold_sources: the path through $name misses $member"
        }
        dict set buffers $member [dict replace $entry delay [dict get $entry buffers $member] chain $name]
    }
}
if {[dict size $buffers] != [dict size $round_of]} {
    error "hold_sources: [dict size $buffers] of [dict size $round_of] hold buffers traced"
}
set buffer_file [open $reports/buffers.tsv w]
puts $buffer_file "buffer\tround\tgroup\tdelay\tsource\tloads\tslack\tlaunch\tcapture\tlaunch_balance\tcapture_balance\tendpoint\tstartpoint"
dict for {name entry} $buffers {
    lassign [dict get $traced $name] source loads
    puts $buffer_file [format "%s\t%s\t%s\t%.1f\t%s\t%d\t%.2f\t%.1f\t%.1f\t%s\t%s\t%s\t%s" $name [dict get $round_of $name] \
        [dict get $entry group] [dict get $entry delay] $source $loads [dict get $entry slack] \
        [dict get $entry launch] [dict get $entry capture] [dict get $entry launch_balance] \
        [dict get $entry capture_balance] [dict get $entry endpoint] [dict get $entry startpoint]]
}
close $buffer_file

# Summary
proc wrp_median {values} {
    if {![llength $values]} {
        return 0.0
    }
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set summary [open $reports/summary.txt w]
proc wrp_say {line} {
    puts $line
    puts $::summary $line
}
wrp_say [format "hold buffers %d (%s), other cells named *hold* %d, worst hold %.2f ps" [dict size $round_of] \
    [join [lmap label $labels count $counts {set label "$label $count"}] ", "] $named [expr {[sta::worst_slack_cmd min] * 1e12}]]
wrp_say [format "%-16s %6s %6s %6s %6s %9s %9s %9s %8s %8s %8s %8s %8s %8s" group tree1 tree2 route shared "delay ns" \
    endpoints buffered launch capture skew needed margin worst]
set groups [lsort -unique [lmap entry $endpoints { dict get $entry group }]]
foreach group $groups {
    set served [lmap entry $endpoints { expr {[dict get $entry group] eq $group && [dict size [dict get $entry buffers]] ? $entry : [continue]} }]
    set all [lmap entry $endpoints { expr {[dict get $entry group] eq $group ? $entry : [continue]} }]
    set typical [expr {[llength $served] ? $served : $all}]
    set per_round {}
    set shared 0
    set delay 0.0
    dict for {name entry} $buffers {
        if {[dict get $entry group] eq $group} {
            dict incr per_round [dict get $round_of $name]
            incr shared [expr {[lindex [dict get $traced $name] 1] > 1}]
            set delay [expr {$delay + [dict get $entry delay]}]
        }
    }
    wrp_say [format "%-16s %6d %6d %6d %6d %9.2f %9d %9d %8.1f %8.1f %8.1f %8.1f %8.1f %8.2f" $group \
        {*}[lmap label $labels { expr {[dict exists $per_round $label] ? [dict get $per_round $label] : 0} }] \
        $shared [expr {$delay / 1000.0}] [llength $all] [llength $served] \
        [wrp_median [lmap entry $typical { dict get $entry launch }]] \
        [wrp_median [lmap entry $typical { dict get $entry capture }]] \
        [wrp_median [lmap entry $typical { expr {[dict get $entry capture] - [dict get $entry launch]} }]] \
        [wrp_median [lmap entry $typical { dict get $entry needed }]] \
        [wrp_median [lmap entry $typical { dict get $entry margin }]] \
        [tcl::mathfunc::min {*}[lmap entry $all { dict get $entry slack }]]]
}

# Buffers against the balance step, by round
wrp_say "buffers by round, group and where the balance step touched their clock paths"
set relation {}
dict for {name entry} $buffers {
    dict incr relation [list [dict get $round_of $name] [dict get $entry group] \
        launch:[dict get $entry launch_balance] capture:[dict get $entry capture_balance]]
}
foreach key [lsort [dict keys $relation]] {
    wrp_say [format "  %-6s %-16s %-16s %-17s %4d" {*}$key [dict get $relation $key]]
}

wrp_say "worst endpoints"
foreach entry [lrange [lsort -real -index 1 [lmap entry $endpoints { list $entry [dict get $entry slack] }]] 0 9] {
    set entry [lindex $entry 0]
    wrp_say [format "  %7.2f %-12s %-44s %-36s launch %.1f capture %.1f, %d hold buffers %.1f ps" [dict get $entry slack] \
        [dict get $entry group] [dict get $entry endpoint] [dict get $entry startpoint] [dict get $entry launch] \
        [dict get $entry capture] [dict size [dict get $entry buffers]] [tcl::mathop::+ 0 {*}[dict values [dict get $entry buffers]]]]
}
close $summary
