# Geometry, clock tree and connectivity of a database for flow/layout_pictures.py
read_db $::env(FLOW_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(FLOW_LAYOUT_DUMP) w]

proc box_um {box} {
    global dbu
    return [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

puts $out "die [box_um [$block getDieArea]]"
puts $out "core [box_um [$block getCoreArea]]"

# Clock trees
# Each tree is walked from its port through buffers, inverters and clock gates
# down to the register and macro clock pins. A cell's level counts the tree
# cells from the port down to it, itself included.
foreach clock {core_clk hclk} {
    set queue [list [list [[$block findBTerm $clock] getNet] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level
        set queue [lrange $queue 1 end]
        if {[info exists net_clock([$net getName])]} {
            continue
        }
        set net_clock([$net getName]) $clock
        incr level
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                continue
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                set role([$inst getName]) "gate $clock $level"
            } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] && $pin eq "CLK"} {
                set role([$inst getName]) "register $clock $level"
                continue
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                set role([$inst getName]) "[expr {[string match *INV* $master] ? "inverter" : "buffer"}] $clock $level"
            } else {
                utl::warn FLW 980 "$clock reaches $master [$inst getName] pin $pin"
                set role([$inst getName]) "other $clock $level"
            }
            set driven 0
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $level]
                    incr driven [expr {[llength [[$output getNet] getITerms]] - 1}]
                }
            }

            # Dummy loads balance the tree and drive nothing
            if {!$driven} {
                set role([$inst getName]) "load $clock $level"
            }
        }
    }
}

# Macros and cells
# Fill, decap and tap cells are left out. Registers outside both trees keep
# their role with no clock.
set index 0
set fill_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        incr fill_count
        continue
    }
    if {[$master isBlock]} {
        puts $out "macro $name [$master getName] [box_um [$inst getBBox]]"
        continue
    }
    if {[info exists role($name)]} {
        set kind $role($name)
    } elseif {[$master isSequential]} {
        set kind "register none 0"
    } else {
        set kind "logic none 0"
    }
    set cell_index($name) $index
    puts $out "cell $index $name [$master getName] [box_um [$inst getBBox]] $kind"
    incr index
}
utl::info FLW 981 "$index cells written, $fill_count fill, decap and tap cells left out"
if {$index == 0} {
    utl::error FLW 982 "no cells in $::env(FLOW_ODB)"
}

# Signal pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "pin [$bterm getName] [[$box getTechLayer] getName] [box_um $box]"
        }
    }
}

# Driver and loads of each signal net
# A load is a cell's index, a port or a macro pin.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver "-"
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver "port:[$bterm getName]"
        } else {
            lappend loads "port:[$bterm getName]"
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[info exists cell_index([$inst getName])]} {
            set item $cell_index([$inst getName])
        } elseif {[[$inst getMaster] isBlock]} {
            set item "macro:[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            continue
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $item
        } else {
            lappend loads $item
        }
    }
    if {[llength $loads]} {
        puts $out "net [$net getName] $driver [join $loads]"
    }
}

# Routed wires of the clock trees
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set wire_count 0
foreach {name clock} [array get net_clock] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set walker [odb::new_dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {![$shape isVia]} {
                puts $out "wire $clock [[$shape getTechLayer] getName] [box_um $shape]"
                incr wire_count
            }
        }
    }
    odb::delete_dbWirePathItr $walker
}
utl::info FLW 983 "[array size net_clock] clock nets, $wire_count wire shapes"

# Routed wires of the nets that a metal ECO's change list names
if {[info exists ::env(FLOW_LAYOUT_ECO_CHANGES)] && $::env(FLOW_LAYOUT_ECO_CHANGES) ne ""} {
    set eco_nets {}
    set changes [open $::env(FLOW_LAYOUT_ECO_CHANGES)]
    while {[gets $changes line] >= 0} {
        set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
        if {[lindex $words 0] eq "net" || [lindex $words 0] eq "connect"} {
            dict set eco_nets [lindex $words end] 1
        }
        if {[lindex $words 0] eq "connect" && [string match spare_* [lindex $words 1]]} {
            puts $out "eco_cell [lindex $words 1]"
        } elseif {[lindex $words 0] eq "connect"} {
            puts $out "eco_touched [lindex $words 1]"
        }
    }
    close $changes
    set eco_count 0
    foreach name [dict keys $eco_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            utl::error FLW 984 "change list net $name has no routed wire"
        }
        set walker [odb::new_dbWirePathItr]
        $walker begin [$net getWire]
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {![$shape isVia]} {
                    puts $out "eco_wire $name [[$shape getTechLayer] getName] [box_um $shape]"
                    incr eco_count
                }
            }
        }
        odb::delete_dbWirePathItr $walker
    }
    utl::info FLW 985 "[dict size $eco_nets] change list nets, $eco_count wire shapes"
}

close $out
