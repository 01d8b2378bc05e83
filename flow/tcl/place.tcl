# Placement region of the hclk domain
#
# The AHB slave's registers feed the core's frame control with 468 snapshot
# bits, which pulls them north beside the mesh RAM, away from their pins. We
# keep the hclk domain on the south edge, west of the south bank row and over
# the AHB pins, with an inclusive region, so that other cells and later
# buffers may still use it.
# Members are the hclk registers and clock gates and the logic that feeds
# them, traced back to other registers or ports.

source $::env(WRP_TCL)/setup.tcl

set block [ord::get_db_block]

set members {}
set queue {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {([string match SDF* $master] || [string match ICG* $master])
        && [wrp_clock_port [$inst findITerm CLK]] eq "hclk"} {
        dict set members [$inst getName] $inst
        lappend queue $inst
    }
}
while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}
            || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set source [$driver getInst]
            set master [$source getMaster]
            if {[$master isBlock] || [string match SDF* [$master getName]]
                || [string match ICG* [$master getName]] || [dict exists $members [$source getName]]} {
                continue
            }
            dict set members [$source getName] $source
            lappend queue $source
        }
    }
}

# The region holds the domain at 55%, with room for the taps and the buffers
# that join it later, and keeps the die's 3:2 shape.
set area 0.0
dict for {name inst} $members {
    set master [$inst getMaster]
    set area [expr {$area + [wrp_um [$master getWidth]] * [wrp_um [$master getHeight]]}]
}
set region_area [expr {$area / 0.55}]
set width [expr {sqrt(1.5 * $region_area)}]
set height [expr {$region_area / $width}]

set core [$block getCoreArea]
lassign [wrp_find_macros] banks mesh
set bank_left [[[dict get $banks 4] getBBox] xMin]
set free_width [wrp_um [expr {$bank_left - [$core xMin]}]]
set free_height [wrp_um [expr {[[$mesh getBBox] yMin] - [$core yMin]}]]
if {$width + 1.0 > $free_width || $height > $free_height} {
    utl::error FLW 951 [format "hclk region %.1f x %.1f um does not fit west of the banks (%.1f x %.1f um)" \
        $width $height $free_width $free_height]
}

# The box lies on the site and row grid, or legalized cells on its edge
# stick out of it. It ends 1 um short of the bank.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set right [expr {[$core xMin] + ($bank_left - [wrp_dbu 1.0] - [$core xMin]) / $site_width * $site_width}]
set left [expr {$right - [wrp_dbu $width] / $site_width * $site_width}]
set top [expr {[$core yMin] + [wrp_dbu $height] / [$site getHeight] * [$site getHeight]}]
set region [odb::dbRegion_create $block hclk_domain]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $left [$core yMin] $right $top
set group [odb::dbGroup_create $region hclk_domain]
dict for {name inst} $members {
    $group addInst $inst
}
utl::info FLW 950 [format "hclk domain: %d cells, %.1f um2, region x %.1f..%.1f y %.1f..%.1f um" \
    [dict size $members] $area [wrp_um $left] [wrp_um $right] [wrp_um [$core yMin]] [wrp_um $top]]
