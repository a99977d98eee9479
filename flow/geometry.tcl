# ============================================================================
# geometry.tcl : macro rows and channels of the floorplan
# ============================================================================

# Every position is in um and derived from the core box and the SRAM masters
# found in the database, so the outline can change without edits here.

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc core_box {} {
    set box [[ord::get_db_block] getCoreArea]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc find_master {pattern} {
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] eq "BLOCK" && [string match $pattern [$master getName]]} {
                return $master
            }
        }
    }
    utl::error FLW 902 "No macro master matches $pattern."
}

# SRAM instances of one master whose names match a pattern, sorted by lane
proc find_srams {master_pattern name_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" && [string match $master_pattern [$master getName]]
            && [string match $name_pattern [$inst getName]]} {
            lappend found [list [lane_of $inst] $inst]
        }
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

proc lane_of {inst} {
    if {![regexp {u_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
        return -1
    }
    return $lane
}

proc even_srams {} {
    return [find_srams sky130_sram_2kbyte_* *u_lane*u_sram_even*]
}

proc odd_srams {} {
    return [find_srams sky130_sram_2kbyte_* *u_lane*u_sram_odd*]
}

proc accumulator_sram {} {
    return [lindex [find_srams sky130_sram_1kbyte_* *u_accumulator*] 0]
}

# South row: one channel west of each lane's even SRAM and one east of the last
proc south_channel_width {} {
    lassign [core_box] x0 y0 x1 y1
    set lanes [llength [even_srams]]
    set sram_width [um [[find_master sky130_sram_2kbyte_*] getWidth]]
    return [expr {($x1 - $x0 - $lanes * $sram_width) / ($lanes + 1)}]
}

proc south_channel {index} {
    lassign [core_box] x0 y0 x1 y1
    set sram_width [um [[find_master sky130_sram_2kbyte_*] getWidth]]
    set channel [south_channel_width]
    set left [expr {$x0 + $index * ($channel + $sram_width)}]
    return [list $left [expr {$left + $channel}]]
}

# Logic band between the two macro rows
proc logic_band {} {
    lassign [core_box] x0 y0 x1 y1
    set sram_height [um [[find_master sky130_sram_2kbyte_*] getHeight]]
    return [list [expr {$y0 + $sram_height}] [expr {$y1 - $sram_height}]]
}

proc snap {value pitch offset} {
    return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}
