# ============================================================================
# macros.tcl : SRAM rows and placement regions
# ============================================================================

source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
lassign [core_box] core_left core_bottom core_right core_top
set site_width 0.46

proc place_sram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# South row
# ----------------------------------------------------------------------------

# Even SRAMs in lane order, mirrored so that port 0 faces north, flush with
# the core's bottom edge, with a channel west of each and one east of the last.
foreach inst [even_srams] {
    lassign [south_channel [lane_of $inst]] left right
    place_sram $inst [snap $right $site_width $core_left] $core_bottom MX
}

# ----------------------------------------------------------------------------
# North row
# ----------------------------------------------------------------------------

# Lane 0 and 1 odd SRAMs, the accumulator SRAM, then lane 2 and 3 odd SRAMs,
# flush with the core's top edge with port 0 facing south, and equal gaps at
# both ends and between them for the west-edge pins of each.
set odd   [odd_srams]
set half  [expr {[llength $odd] / 2}]
set north [list {*}[lrange $odd 0 [expr {$half - 1}]] [accumulator_sram] {*}[lrange $odd $half end]]

set used 0
foreach inst $north {
    set used [expr {$used + [um [[$inst getMaster] getWidth]]}]
}
set gap [expr {($core_right - $core_left - $used) / ([llength $north] + 1)}]

set x [expr {$core_left + $gap}]
foreach inst $north {
    set height [um [[$inst getMaster] getHeight]]
    place_sram $inst [snap $x $site_width $core_left] [expr {$core_top - $height}] R0
    set x [expr {$x + [um [[$inst getMaster] getWidth]] + $gap}]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Each lane's logic is kept to the column of the logic band over its even
# SRAM, and the shared units to columns over the channels, by regions found
# by hierarchy name. The solver, combiner and accumulator control take the
# band under the accumulator SRAM, as wide as that SRAM, and the registers
# the column at the west end, because in one region with the
# rest they gathered in the central channel's column and filled it solid.
# Only port buffers and tie cells are free to enter the channels between the
# SRAMs, where logic would crowd the routes into the band. Placement blockages
# would serve the channels too, but the global placer counts every blockage
# inside every region and stops (GPL-0301), so the regions alone keep them.
# They steer global placement only and are released after it.
lassign [logic_band] band_bottom band_top

# Global placement does not honour the halos, and a cell that it left in a
# halo at a channel's mouth was legalized down into the channel, so the
# regions start one halo inside the band.
set band_bottom [expr {$band_bottom + $::env(MACRO_HALO)}]
set band_top    [expr {$band_top - $::env(MACRO_HALO)}]

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc fill_region {region name members} {
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts "Region $name: [llength $members] instances in [llength [$region getBoundaries]] boxes"
}

# Tie cells stay free to sit at the SRAM pins they hold, on either edge.
set lanes   [dict create]
set centre  {}
set west    {}
set loop    {}
set shared  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || [$inst isFixed] || [string match *__conb_* [[$inst getMaster] getName]]} {
        continue
    }
    set lane [lane_of $inst]
    if {$lane >= 0} {
        dict lappend lanes $lane $inst
    } elseif {[regexp {^(u_solver|u_combine|u_accumulator)/} [$inst getName]]} {
        lappend centre $inst
    } elseif {[regexp {^u_regs/} [$inst getName]]} {
        lappend west $inst
    } elseif {[regexp {^(u_carrier_loop|u_egress)/} [$inst getName]]} {
        lappend loop $inst
    } else {
        lappend shared $inst
    }
}

set centre_left  [[[accumulator_sram] getBBox] xMin]
set centre_right [[[accumulator_sram] getBBox] xMax]

# Lane columns, cut back where they meet the centre
foreach inst [even_srams] {
    set lane   [lane_of $inst]
    set left   [[$inst getBBox] xMin]
    set right  [[$inst getBBox] xMax]
    if {$left < $centre_left && $right > $centre_left} {
        set right $centre_left
    }
    if {$right > $centre_right && $left < $centre_right} {
        set left $centre_right
    }
    set region [odb::dbRegion_create $block lane$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left [dbu $band_bottom] $right [dbu $band_top]
    fill_region $region lane$lane [dict get $lanes $lane]
}

# Centre under the accumulator SRAM
set region [odb::dbRegion_create $block centre]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $centre_left [dbu $band_bottom] $centre_right [dbu $band_top]
fill_region $region centre $centre

# Channel columns: the westernmost for the registers, and the first east of
# the centre for the carrier loop and egress. The global placer confines a
# region to the bounding box of its boxes and spreads each region by its own
# cells alone, so regions must not overlap where they hold many cells. Three
# channel columns in one region spanned the centre, and the carrier loop was
# stacked on the combiner there at 0.72 density, which detailed routing could
# not clear.
#
# The registers take only the north part of the west column. Lane 0's sample
# pins enter at the mouth of that column, so the ingress, whose region is the
# whole band, gathers there too, and with the registers over the full column
# both were spread at full density over the same bins (75 to 81% of a 60 um
# bin after global placement), under the horizontal tracks that every
# register setting takes east. Global routing overflowed there in every pass
# since the sixth, and the last violations of detailed routing all stood in
# an 80 x 90 um square there. The registers now keep to the north
# WEST_REGION_SHARE of the band's height.
set west_floor [expr {$band_top - $::env(WEST_REGION_SHARE) * ($band_top - $band_bottom)}]
set edges [list [dbu $core_left]]
foreach inst [even_srams] {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
lappend edges [dbu $core_right]
set west_region [odb::dbRegion_create $block west]
$west_region setRegionType INCLUSIVE
set loop_region [odb::dbRegion_create $block loop]
$loop_region setRegionType INCLUSIVE
foreach {left right} $edges {
    if {$left == [dbu $core_left]} {
        odb::dbBox_create $west_region $left [dbu $west_floor] $right [dbu $band_top]
    } elseif {$left >= $centre_right && [llength [$loop_region getBoundaries]] == 0} {
        odb::dbBox_create $loop_region $left [dbu $band_bottom] $right [dbu $band_top]
    }
}
fill_region $west_region west $west
fill_region $loop_region loop $loop

# The registers fill about a tenth of their region, and the global placer
# spreads each region to the placement density by its own cells, so they
# still stood at that full density where their wires pull. A partial placement blockage
# over the whole west column of the band leaves the global placer only part
# of each bin there (WEST_COLUMN_MAX_DENSITY percent of the area counts as
# free), which spreads the registers over the north of the column and keeps
# the ingress out of it. The blockage is removed with the regions after
# global placement.
set west_blockage [odb::dbBlockage_create $block [lindex $edges 0] [dbu $band_bottom] [lindex $edges 1] [dbu $band_top]]
$west_blockage setMaxDensity $::env(WEST_COLUMN_MAX_DENSITY)
puts "Blockage over the west column: max density $::env(WEST_COLUMN_MAX_DENSITY)%"

# The ingress and the reset copies serve every lane and are few, so they
# take the whole band.
set region [odb::dbRegion_create $block shared]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $core_left] [dbu $band_bottom] [dbu $core_right] [dbu $band_top]
fill_region $region shared $shared
