# Procedures common to the hand-off views and the loop report

# Paths named by an environment variable, each of which must exist
proc views_input {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    foreach path $::env($name) {
        if {![file readable $path]} {
            error "$name names $path, which does not exist"
        }
    }
    return $::env($name)
}

proc views_written {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "$path was not written or is empty"
    }
    puts "wrote $path ([file size $path] bytes)"
}

# One corner of the final layout, with clocks propagated. The SPEF goes in
# before the SDC, because the SDC's port budgets measure the clock arrival.
proc views_load_corner {odb libs spef sdc} {
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $odb
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
}

# Port probes: one input and one output of each interface, with the clock
# that times them
set views_probes {
    m_axi_rvalid      core_clk
    m_axi_rdata[248]  core_clk
    m_axi_arvalid     core_clk
    m_axis_tready     core_clk
    m_axis_tvalid     core_clk
    sb_frame_start    core_clk
    sb_frame_done     core_clk
    ahb_htrans[1]     hclk
    ahb_hreadyout     hclk
    ahb_hrdata[0]     hclk
}

# Each probed port gets a virtual clock of its own, with the period of the
# clock that times it, and no external delay. Derates and uncertainty are
# taken off, because the Liberty model leaves them out, so that the flat block
# and the model are timed alike.
proc views_port_probes {probes} {
    unset_timing_derate
    unset_clock_uncertainty -setup -hold [all_clocks]
    foreach {port clock} $probes {
        set probe "probe_[regsub -all {\W} $port {}]"
        create_clock -name $probe -period [get_property [get_clocks $clock] period]
        if {[get_property [get_ports $port] direction] eq "input"} {
            set_input_delay 0 -clock $probe -add_delay [get_ports $port]
        } else {
            set_output_delay 0 -clock $probe -add_delay [get_ports $port]
        }
    }
}

# Setup and hold slack at each probed port, as rows of {port clock check
# slack_ps}. Output paths start at the registers of the flat block (launch
# "registers") or at the clock port of the model (launch "clock").
proc views_port_slacks {probes launch {scene ""}} {
    set scenes {}
    if {$scene ne ""} {
        set scenes [list -scenes $scene]
    }
    set rows {}
    foreach {port clock} $probes {
        set probe "probe_[regsub -all {\W} $port {}]"
        set input [expr {[get_property [get_ports $port] direction] eq "input"}]
        if {$input} {
            set from [get_clocks $probe]
            set to {}
        } elseif {$launch eq "registers"} {
            set from [all_registers -clock_pins]
            set to [list -to [get_clocks $probe]]
        } else {
            set from [get_clocks $clock]
            set to [list -to [get_clocks $probe]]
        }
        foreach {check kind} {setup max hold min} {
            set ends [find_timing_paths -from $from {*}$to {*}$scenes -path_delay $kind \
                -group_path_count 20 -endpoint_path_count 1]
            set worst ""
            foreach end $ends {
                # An input counts at registers only, not at other outputs.
                if {$input && [$end is_output_delay]} {
                    continue
                }
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst eq ""} {
                error "no $check path at port $port"
            }
            lappend rows [list $port $clock $check [format %.1f $worst]]
        }
    }
    return $rows
}

# Combinational probes: an input, an output and the clock whose period
# times the path between them
set views_through {
    ahb_hwdata[0] ahb_hreadyout hclk
}

# Each combinational probe gets a clock of its own on both ports, with the
# period of the clock that times it
proc views_through_probes {probes} {
    foreach {input output clock} $probes {
        set probe "through_[regsub -all {\W} $input {}]_[regsub -all {\W} $output {}]"
        create_clock -name $probe -period [get_property [get_clocks $clock] period]
        set_input_delay 0 -clock $probe -add_delay [get_ports $input]
        set_output_delay 0 -clock $probe -add_delay [get_ports $output]
    }
}

# Setup and hold slack from each combinational probe's input to its output,
# as rows of {input output clock check slack_ps}
proc views_through_slacks {probes {scene ""}} {
    set scenes {}
    if {$scene ne ""} {
        set scenes [list -scenes $scene]
    }
    set rows {}
    foreach {input output clock} $probes {
        set probe "through_[regsub -all {\W} $input {}]_[regsub -all {\W} $output {}]"
        foreach {check kind} {setup max hold min} {
            set ends [find_timing_paths -from [get_clocks $probe] -to [get_clocks $probe] {*}$scenes \
                -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends] != 1} {
                error "no $check path from $input to $output"
            }
            set end [lindex $ends 0]
            if {[get_full_name [$end pin]] ne $output} {
                error "the $check path from $input ends at [get_full_name [$end pin]], not $output"
            }
            lappend rows [list $input $output $clock $check [format %.1f [sta::time_sta_ui [$end slack]]]]
        }
    }
    return $rows
}
