# ============================================================================
# handoff_layout.tcl : netlists, LEF abstract and south-edge pin order
# ============================================================================

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach view [glob $::env(HANDOFF_VIEWS)/sky130_sram_*_TT_1p8V_25C.lib] {
    read_liberty $view
}
read_db $::env(HANDOFF_ODB)
set block  [ord::get_db_block]
set die    [$block getDieArea]
set folder $::env(HANDOFF)

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Taps and fill have no timing view and stay out of the netlist without
# supplies. The netlist with supplies keeps every cell.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $folder/acr.v
write_verilog -include_pwr_gnd $folder/acr.pg.v

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

# write_abstract_lef covers met5 with one obstruction over the whole block,
# the supply pins included, which would stop the chip grid from joining the
# straps. met5 holds nothing but the straps, so its obstructions are the
# bands between them.
write_abstract_lef -bloat_occupied_layers $folder/acr.lef.written

set straps {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
}
if {[llength $straps] == 0} {
    error "no met5 strap in $::env(HANDOFF_ODB)"
}

set bands {}
set bottom [$die yMin]
foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap low high
    if {$low > $bottom} {
        lappend bands [format "     RECT  %s %s %s %s ;" [um [$die xMin]] [um $bottom] [um [$die xMax]] [um $low]]
    }
    set bottom [expr {max($bottom, $high)}]
}
if {$bottom < [$die yMax]} {
    lappend bands [format "     RECT  %s %s %s %s ;" [um [$die xMin]] [um $bottom] [um [$die xMax]] [um [$die yMax]]]
}

set file [open $folder/acr.lef.written]
set lef [read $file]
close $file
file delete $folder/acr.lef.written
if {![regsub {(\n  OBS\n(?:[^\n]*\n)*?    LAYER met5 ;\n)(     RECT[^\n]*\n)+} $lef "\\1[join $bands \n]\n" lef]} {
    error "write_abstract_lef wrote no met5 obstruction"
}
set file [open $folder/acr.lef w]
puts -nonewline $file $lef
close $file
puts "[llength $straps] met5 supply straps, [llength $bands] met5 obstructions between them: $folder/acr.lef"

# ----------------------------------------------------------------------------
# South-edge pin order
# ----------------------------------------------------------------------------

set south [$die yMin]
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] == $south} {
                lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName] [[$box getTechLayer] getName]]
            }
        }
    }
}
if {[llength $pins] == 0} {
    error "no pin on the south edge of $::env(HANDOFF_ODB)"
}

set table [open $folder/acr_pins.txt w]
puts $table "# acr south-edge pins, west to east: name, x of the pin centre (um), layer"
foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x name layer
    puts $table [format "%-24s %10.3f  %s" $name [um $x] $layer]
}
close $table
puts "[llength $pins] south-edge pins: $folder/acr_pins.txt"
