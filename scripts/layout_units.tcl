# ============================================================================
# layout_units.tcl : outline, macros, power straps and cells by unit
# ============================================================================

# Writes one line per shape for scripts/layout_picture.py, in microns:
#   die X0 Y0 X1 Y1
#   macro NAME X0 Y0 X1 Y1
#   strap LAYER X0 Y0 X1 Y1
#   cell UNIT X0 Y0 X1 Y1
# The unit of a cell is its first level below acr (a lane's units without the
# lane index), "clock tree" for clock buffers and inverters, and "top" for the
# port, repair and hold buffers that stand at the top level. Fill, tap, decap
# and diode cells carry no logic and are left out.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_SHAPES) w]
proc um {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}
proc box_um {box} {
    return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
puts $out "die [box_um [$block getDieArea]]"
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        puts $out "macro [string map {\\ {}} $name] [box_um [$inst getBBox]]"
        continue
    }
    set cell [$master getName]
    if {[regexp {fill|tap|decap|diode} $cell]} {
        continue
    }
    if {[regexp {clkbuf|clkinv|clkdlybuf} $cell]} {
        set unit "clock tree"
    } elseif {[regexp {^u_lane\\?\[[0-9]+\\?\]\.([^/]+)/} $name -> sub]} {
        set unit $sub
    } elseif {[regexp {^(u_[^/]+)/} $name -> sub]} {
        set unit $sub
    } else {
        set unit top
    }
    puts $out "cell {$unit} [box_um [$inst getBBox]]"
    incr cells
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer in {met4 met5}} {
                puts $out "strap $layer [box_um $box]"
            }
        }
    }
}
close $out
if {$cells == 0} {
    error "layout_units: no standard cell in $::env(PICTURE_ODB)"
}
puts "layout_units: $cells cells written to $::env(PICTURE_SHAPES)"
