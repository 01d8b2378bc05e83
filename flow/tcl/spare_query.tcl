# Spare cells, clock leaves and nets near the logic that a metal ECO touches
#
#   WRP_QUERY_ODB=...6_final.odb WRP_QUERY_NETS="net ..." WRP_QUERY_INSTS="inst ..." \
#       openroad -no_init -exit flow/tcl/spare_query.tcl
#
# For each named net: its driver, loads and bounding box. For each named
# instance: where it stands. Then, around the centre of all of them, the
# spare groups by distance with their unused cells, and the nearest leaf
# net of each clock tree.

read_db $::env(WRP_QUERY_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc um {value} {
    return [format %.1f [expr {double($value) / $::micron}]]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set points {}
foreach name [expr {[info exists ::env(WRP_QUERY_NETS)] ? $::env(WRP_QUERY_NETS) : {}}] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "net $name: not found"
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [centre [$inst getBBox]] x y
        lappend points [list $x $y]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]([[$inst getMaster] getName] [um $x] [um $y][expr {[$iterm isOutputSignal] ? " driver" : ""}])"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port [$bterm getName]"
    }
    puts "net $name: [join $pins {, }]"
}
foreach name [expr {[info exists ::env(WRP_QUERY_INSTS)] ? $::env(WRP_QUERY_INSTS) : {}}] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "instance $name: not found"
        continue
    }
    lassign [centre [$inst getBBox]] x y
    lappend points [list $x $y]
    puts "instance $name: [[$inst getMaster] getName] at [um $x] [um $y]"
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            puts "    [[$iterm getMTerm] getName] [[$iterm getNet] getName]"
        }
    }
}
if {![llength $points]} {
    puts "nothing found to query around"
    exit 1
}
set sum_x 0
set sum_y 0
foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
}
set cx [expr {$sum_x / [llength $points]}]
set cy [expr {$sum_y / [llength $points]}]
puts "centre [um $cx] [um $cy]"

# Spare groups, nearest first, with the cells whose inputs are all still tied
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_(.*)$} [$inst getName] -> group suffix] || $suffix eq "tielo"} {
        continue
    }
    set tie [$block findInst ${group}_tielo]
    set tie_net [expr {$tie eq "NULL" ? "" : [[[$tie findITerm L] getNet] getName]}]
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $tie_net)} {
            set free 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set free 0
        }
    }
    lassign [centre [$inst getBBox]] x y
    dict lappend groups $group [list $suffix $free $x $y]
}
set ranked {}
dict for {group cells} $groups {
    set x 0
    set y 0
    set free {}
    foreach cell $cells {
        incr x [lindex $cell 2]
        incr y [lindex $cell 3]
        if {[lindex $cell 1]} {
            lappend free [lindex $cell 0]
        }
    }
    set x [expr {$x / [llength $cells]}]
    set y [expr {$y / [llength $cells]}]
    lappend ranked [list [expr {hypot($x - $cx, $y - $cy)}] $group $x $y $free]
}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 5] {
    lassign $entry distance group x y free
    puts "spare group $group at [um $x] [um $y], [um $distance] um away, free: [join $free { }]"
}

# Nearest leaf net of each register tree
foreach clock {core_clk hclk} {
    set best ""
    foreach net [$block getNets] {
        if {![string match "clknet_*leaf*_${clock}_regs" [$net getName]]} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [centre [$driver getBBox]] x y
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [$net getName] [$driver getName] $x $y [llength [$net getITerms]]]
        }
    }
    if {$best eq ""} {
        puts "$clock: no leaf net found"
    } else {
        lassign $best distance name driver x y pins
        puts "$clock leaf $name from $driver at [um $x] [um $y], [um $distance] um away, $pins pins"
    }
}
