# ============================================================================
# outline.tcl : die and core areas from the core size
# ============================================================================

# initialize_floorplan snaps the core to the row grid. South-row SRAMs sit on
# the core's bottom edge and north-row SRAMs on its top edge, and both edges
# are picked on the row grid so that the SRAMs' top edges lie about 0.8 um
# above a multiple of 6.9 um. There the router reaches the SRAMs' pins, where
# 2.5 and 3.6 um above it overflowed.
set grid      6.9
set offset    0.8
set tolerance 0.3

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        set row_height [ord::dbu_to_microns [$site getHeight]]
        set site_width [ord::dbu_to_microns [$site getWidth]]
    }
    foreach master [$lib getMasters] {
        if {[$master getType] eq "BLOCK" && [string match sky130_sram_2kbyte_* [$master getName]]} {
            set sram_height [ord::dbu_to_microns [$master getHeight]]
        }
    }
}

proc on_sram_grid {edge grid offset tolerance} {
    set error [expr {fmod($edge - $offset + 100 * $grid, $grid)}]
    return [expr {$error <= $tolerance || $grid - $error <= $tolerance}]
}

set margin $::env(CORE_MARGIN)
set row [expr {int(ceil($margin / $row_height))}]
while {![on_sram_grid [expr {$row * $row_height + $sram_height}] $grid $offset $tolerance]} {
    incr row
}
set core_bottom [expr {$row * $row_height}]

# Nearest row count to the requested height that keeps the top edge on grid
set requested [expr {int(round($::env(CORE_HEIGHT) / $row_height))}]
set candidates {}
for {set delta 0} {$delta < 400} {incr delta} {
    lappend candidates [expr {$requested + $delta}] [expr {$requested - $delta}]
}
foreach rows $candidates {
    if {[on_sram_grid [expr {($row + $rows) * $row_height}] $grid $offset $tolerance]} {
        break
    }
}
set core_top [expr {$core_bottom + $rows * $row_height}]

set core_left  [expr {ceil($margin / $site_width) * $site_width}]
set core_right [expr {$core_left + round($::env(CORE_WIDTH) / $site_width) * $site_width}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" [expr {$core_right + $core_left}] [expr {$core_top + $core_bottom}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
puts "Die area  $::env(DIE_AREA)"
puts "Core area $::env(CORE_AREA)"
