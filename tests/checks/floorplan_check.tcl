# Floorplan and scan targets of the placed wrp
#
#   WRP_PLACED_ODB=... WRP_SYNTH_ODB=... WRP_FLOW_CONFIG=flow/config.mk \
#       openroad -no_init -exit tests/checks/floorplan_check.tcl
#
# WRP_CHECK_EDIT, if set, names a Tcl file that is sourced after the placed
# database is read, so that a test can damage the design in memory.

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}
proc pass {message} {
    puts "ok   $message"
}
proc um {dbu} {
    return [expr {double($dbu) / $::dbu_per_micron}]
}

foreach variable {WRP_PLACED_ODB WRP_SYNTH_ODB WRP_FLOW_CONFIG} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "FAIL $variable is not set or names no file"
        exit 1
    }
}

# Synthesized area, from the netlist that the floorplan was sized on
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(WRP_SYNTH_ODB)
set synth_block [[$synth_db getChip] getBlock]
set dbu_per_micron [$synth_block getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [$synth_block getInsts] {
    set master [$inst getMaster]
    set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

read_db $::env(WRP_PLACED_ODB)
if {[info exists ::env(WRP_CHECK_EDIT)] && $::env(WRP_CHECK_EDIT) ne ""} {
    source $::env(WRP_CHECK_EDIT)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set flush 0.1

# Outline and starting utilization
set utilization [expr {100.0 * $synth_area / ($core_width * $core_height)}]
set line [format "starting utilization %.2f%% (%.1f um2 in a %.2f x %.2f um core)" \
    $utilization $synth_area $core_width $core_height]
if {abs($utilization - 56.0) <= 1.0} { pass $line } else { fail "$line, wanted 56 +- 1" }

foreach {name width height} [list die $die_width $die_height core $core_width $core_height] {
    set ratio [expr {$width / $height}]
    set line [format "%s %.2f x %.2f um, ratio %.3f" $name $width $height $ratio]
    if {$ratio >= 1.4 && $ratio <= 1.6} { pass $line } else { fail "$line, wanted 1.4 to 1.6, wider than tall" }
}

# Vt mix: at most 35% of the logic cells in SLVT
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
}
set slvt_share [expr {100.0 * $slvt_cells / max($logic_cells, 1)}]
set line [format "SLVT %.1f%% of %d cells" $slvt_share $logic_cells]
if {$logic_cells > 0 && $slvt_share <= 35.0} { pass $line } else { fail "$line, wanted at most 35%" }

# Macros
set banks {}
set meshes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64"} {
        if {[regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            dict set banks $index $inst
        } else {
            fail "bank [$inst getName] has no gen_bank index"
        }
    } elseif {$master eq "fakeram_256x128"} {
        lappend meshes $inst
    }
}
if {[dict size $banks] != 8 || [llength $meshes] != 1} {
    fail "found [dict size $banks] banks and [llength $meshes] mesh RAMs, wanted 8 and 1"
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set obstacles {}
foreach inst [concat [dict values $banks] $meshes] {
    lappend obstacles [box_of $inst]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
        fail "[$inst getName] is $orientation, wanted R0 or MY"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "[$inst getName] is [$inst getPlacementStatus], wanted fixed"
    }
}

# Banks: row p = b / 4 flush north (0) or south (1), column q = b % 4 from
# west to east, pins east (MY), and at least 8 um free east of each bank.
dict for {index inst} $banks {
    lassign [box_of $inst] left bottom right top
    set row [expr {$index / 4}]
    set column [expr {$index % 4}]
    set name "bank $index"
    if {[$inst getOrient] ne "MY"} {
        fail "$name is [$inst getOrient], wanted MY (pins east)"
    }
    if {$row == 0 && $core_top - $top > $flush} {
        fail [format "%s top at %.3f, not flush with the north edge %.3f" $name $top $core_top]
    }
    if {$row == 1 && $bottom - $core_bottom > $flush} {
        fail [format "%s bottom at %.3f, not flush with the south edge %.3f" $name $bottom $core_bottom]
    }
    if {$left < $core_left + $core_width / 4.0 || $right > $core_left + 3.0 * $core_width / 4.0} {
        fail [format "%s at x %.2f..%.2f is outside the middle of the core" $name $left $right]
    }
    if {$column > 0} {
        set west [dict get $banks [expr {$index - 1}]]
        if {[lindex [box_of $west] 0] >= $left} {
            fail "$name is not east of bank [expr {$index - 1}]"
        }
    }
    set channel [expr {$core_right - $right}]
    foreach other $obstacles {
        lassign $other other_left other_bottom other_right other_top
        if {$other_left >= $right && $other_bottom < $top && $other_top > $bottom} {
            set channel [expr {min($channel, $other_left - $right)}]
        }
    }
    if {$channel < 8.0} {
        fail [format "%s has a %.2f um channel east of its pins, wanted 8" $name $channel]
    } else {
        pass [format "%s %s at x %.2f..%.2f y %.2f..%.2f, %.2f um east channel" \
            $name [$inst getOrient] $left $right $bottom $top $channel]
    }
}

# Mesh RAM: flush north in the west third
foreach inst $meshes {
    lassign [box_of $inst] left bottom right top
    set line [format "mesh %s at x %.2f..%.2f y %.2f..%.2f" [$inst getOrient] $left $right $bottom $top]
    if {$core_top - $top > $flush} {
        fail "$line, not flush with the north edge"
    } elseif {($left + $right) / 2.0 > $core_left + $core_width / 3.0} {
        fail "$line, not in the west third"
    } else {
        pass $line
    }
}

# Pins by edge
set south_limit $core_right
dict for {index inst} $banks {
    if {$index >= 4} {
        set south_limit [expr {min($south_limit, [lindex [box_of $inst] 0])}]
    }
}
set pin_errors 0
set pin_counts {west 0 east 0 south 0}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "pin $name is not placed"
        incr pin_errors
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[$box getTechLayer] getName]
    if {[string match m_axi_* $name]} {
        set want west
        set ok [expr {$x - [um [$die xMin]] < 0.5}]
    } elseif {[string match m_axis_* $name]} {
        set want east
        set ok [expr {[um [$die xMax]] - $x < 0.5}]
    } else {
        set want south
        set ok [expr {$y - [um [$die yMin]] < 0.5 && $x < $south_limit}]
    }
    if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        set ok 0
    }
    if {$ok} {
        dict incr pin_counts $want
    } else {
        incr pin_errors
        if {$pin_errors <= 10} {
            fail [format "pin %s at (%.2f, %.2f) on %s, wanted the %s edge on M2 to M7" $name $x $y $layer $want]
        }
    }
}
if {$pin_errors} {
    fail "$pin_errors pins off their edge"
} else {
    pass "pins: [dict get $pin_counts west] west, [dict get $pin_counts east] east, [dict get $pin_counts south] south clear of the south banks"
}

# Routing layers in the flow settings, and power alone above M7
set config [open $::env(WRP_FLOW_CONFIG)]
set text [read $config]
close $config
foreach {variable want} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {[regexp -line "^export\\s+$variable\\s*\\??=\\s*(\\S+)" $text -> value] && $value eq $want} {
        pass "$variable = $value"
    } else {
        fail "$variable is not $want in $::env(WRP_FLOW_CONFIG)"
    }
}
set high_signal 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    $decoder begin [$net getWire]
    for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            if {[[$decoder getLayer] getName] in {M8 M9}} {
                incr high_signal
                break
            }
        }
    }
}
if {$high_signal} { fail "$high_signal signal wires on M8 or M9" } else { pass "no signal wiring on M8 or M9" }

# Supplies reach every cell
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "$net grid: $message"
    } else {
        pass "$net grid connected"
    }
}

# Spare cell groups: the same mix in each, at least 48 groups, none in a
# macro halo or a bank channel, every point of the standard-cell area within
# 25 um of a group outside the channels. Until an ECO uses one, a spare's
# inputs sit on its group's tie net and its outputs are open. WRP_SPARES_IN_USE
# gives how many spare cells an ECO has connected (0 by default).
set spare_mix {
    INVx1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 1 AND2x2_ASAP7_75t_L 1
    OR2x2_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1
    OAI22x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 XOR2x2_ASAP7_75t_L 1 BUFx8_ASAP7_75t_L 1
    SDFHx1_ASAP7_75t_L 2 TIELOx1_ASAP7_75t_L 1
}
set spare_in_use_wanted 0
if {[info exists ::env(WRP_SPARES_IN_USE)] && $::env(WRP_SPARES_IN_USE) ne ""} {
    set spare_in_use_wanted $::env(WRP_SPARES_IN_USE)
}
set spare_groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
        dict lappend spare_groups $group $inst
    }
}
set spare_keepouts {}
dict for {index bank} $banks {
    lassign [box_of $bank] x0 y0 x1 y1
    lappend spare_keepouts [list [expr {$x0 - 1.5}] [expr {$y0 - 1.5}] [expr {$x1 + 8.2}] [expr {$y1 + 1.5}]]
}
foreach mesh $meshes {
    lassign [box_of $mesh] x0 y0 x1 y1
    lappend spare_keepouts [list [expr {$x0 - 1.5}] [expr {$y0 - 1.5}] [expr {$x1 + 1.5}] [expr {$y1 + 1.5}]]
}
proc in_keepout {x y} {
    foreach box $::spare_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}
set spare_faults 0
set spare_in_use 0
set spare_cells 0
set spare_centres {}
dict for {group members} $spare_groups {
    set mix {}
    set tie_net ""
    foreach inst $members {
        dict incr mix [[$inst getMaster] getName]
        if {[string match TIELO* [[$inst getMaster] getName]]} {
            set tie_net [[$inst findITerm L] getNet]
        }
    }
    if {[lsort -stride 2 $mix] ne [lsort -stride 2 $spare_mix]} {
        fail "$group holds [lsort -stride 2 $mix]"
        incr spare_faults
    }
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach inst $members {
        incr spare_cells
        lassign [box_of $inst] bx0 by0 bx1 by1
        set x0 [expr {min($x0, $bx0)}]
        set y0 [expr {min($y0, $by0)}]
        set x1 [expr {max($x1, $bx1)}]
        set y1 [expr {max($y1, $by1)}]
        if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
            fail "[$inst getName] is [$inst getPlacementStatus] and dont_touch [$inst isDoNotTouch], wanted fixed and dont_touch"
            incr spare_faults
        }
        if {[in_keepout $bx0 $by0] || [in_keepout $bx1 $by1] || [in_keepout $bx0 $by1] || [in_keepout $bx1 $by0]} {
            fail "[$inst getName] stands in a macro halo or a bank channel"
            incr spare_faults
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    fail "[$inst getName]/[[$iterm getMTerm] getName] floats"
                    incr spare_faults
                } elseif {$tie_net eq "" || [$net getName] ne [$tie_net getName]} {
                    set used 1
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![string match TIELO* [[$inst getMaster] getName]]} {
                set used 1
            }
        }
        incr spare_in_use $used
    }
    lappend spare_centres [list $group [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set line "[dict size $spare_groups] spare groups, $spare_cells cells"
if {[dict size $spare_groups] >= 48 && !$spare_faults} { pass "$line, each with the same mix, fixed and dont_touch, outside halos and bank channels" } else { fail "$line, wanted at least 48 groups without faults" }
set line "$spare_in_use spare cells in use"
if {$spare_in_use == $spare_in_use_wanted} { pass $line } else { fail "$line, wanted $spare_in_use_wanted" }
set farthest 0.0
set farthest_channel 0.0
if {[llength $spare_centres]} {
    for {set x [expr {$core_left + 0.5}]} {$x < $core_right} {set x [expr {$x + 1.0}]} {
        for {set y [expr {$core_bottom + 0.5}]} {$y < $core_top} {set y [expr {$y + 1.0}]} {
            set inside_macro 0
            foreach box $obstacles {
                lassign $box bx0 by0 bx1 by1
                if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
                    set inside_macro 1
                    break
                }
            }
            if {$inside_macro} {
                continue
            }
            set nearest 1e9
            foreach centre $spare_centres {
                set nearest [expr {min($nearest, hypot($x - [lindex $centre 1], $y - [lindex $centre 2]))}]
            }
            if {[in_keepout $x $y]} {
                set farthest_channel [expr {max($farthest_channel, $nearest)}]
            } else {
                set farthest [expr {max($farthest, $nearest)}]
            }
        }
    }
}
set line [format "farthest standard-cell point from a spare group %.1f um" $farthest]
if {[llength $spare_centres] && $farthest <= 25.0} { pass $line } else { fail "$line, wanted at most 25 um" }
puts [format "note bank channels and macro halos hold no spares, and their farthest point lies %.1f um from a group" $farthest_channel]

# Scan chains: from scan_in[i] through SI pins, buffers and inverters to scan_out[i]
proc next_stage {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[next_stage [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

proc clock_domain {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

set scan_flops 0
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        if {[string match SDF* $master]} {
            incr spare_flops
        }
    } elseif {[string match SDF* $master]} {
        incr scan_flops
    } elseif {[regexp {^DFF|^DHL|^DLL} $master]} {
        incr plain_flops
    }
}
if {$plain_flops} {
    fail "$plain_flops flops or latches without scan"
}

set stitched 0
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        continue
    }
    set steps [next_stage [$scan_in getNet]]
    if {![llength $steps]} {
        continue
    }
    incr stitched
    set length 0
    set domains {}
    set end ""
    set last ""
    while {1} {
        if {[llength $steps] != 1} {
            fail "chain $chain forks or breaks after $length flops"
            break
        }
        lassign [lindex $steps 0] kind object
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        incr length
        set last [$object getName]
        if {[string match spare_* $last]} {
            fail "chain $chain holds the spare flop $last"
        }
        dict set domains [clock_domain $object] 1
        if {$length > $scan_flops} {
            fail "chain $chain loops"
            break
        }
        set steps [next_stage [[$object findITerm QN] getNet]]
    }
    incr chained $length
    set line "chain $chain: $length flops, [join [dict keys $domains]], ends at $end"
    if {$end ne "scan_out\[$chain\]"} {
        fail "$line, wanted scan_out\[$chain\]"
    } elseif {[dict size $domains] != 1} {
        fail "$line, crosses domains"
    } elseif {[string match {*_sync.stage1_reg*} $last]} {
        fail "$line, last flop is a synchronizer's first stage"
    } else {
        pass $line
    }
}
if {$stitched == 0} {
    puts "note scan chains are not stitched yet"
} elseif {$stitched != 16 || $chained != $scan_flops} {
    fail "$stitched chains hold $chained of $scan_flops scan flops, wanted 16 chains with all"
} else {
    pass "16 chains hold all $scan_flops scan flops"
}
puts "note $spare_flops spare flops (spare_*) are left out of the scan chains: their clock, scan and data pins are tied low until an ECO uses them"


if {$failures} {
    puts "FLOORPLAN CHECK FAILED ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
