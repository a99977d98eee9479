# ============================================================================
# pins.tcl : top pins on the south and west edges
# ============================================================================

source $::env(FLOW_DIR)/geometry.tcl

proc place_row {names edge start pitch} {
    set position $start
    foreach name $names {
        if {$edge eq "south"} {
            place_pin -pin_name $name -layer met2 -location [list $position 0] \
                -pin_size {0.28 2.0} -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer met3 -location [list 0 $position] \
                -pin_size {2.0 0.3} -force_to_die_boundary
        }
        set position [expr {$position + $pitch}]
    }
}

proc bus {name msb lsb} {
    set bits {}
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# Fabric order, west to east: each slot's I[7:0] then Q[7:0], MSB first.
# Lane L's two slots sit at the mouth of the channel west of its even SRAM,
# and the easternmost channel carries tvalid and the combined stream.
set track_pitch 0.46
set pin_pitch   [expr {8 * $track_pitch}]
set lanes       [llength [even_srams]]

for {set lane 0} {$lane < $lanes} {incr lane} {
    set names {}
    foreach slot [list [expr {2 * $lane}] [expr {2 * $lane + 1}]] {
        set low [expr {16 * $slot}]
        lappend names {*}[bus s_axis_smp_tdata [expr {$low + 7}] $low]
        lappend names {*}[bus s_axis_smp_tdata [expr {$low + 15}] [expr {$low + 8}]]
    }
    lassign [south_channel $lane] left right
    set start [expr {($left + $right) / 2 - ([llength $names] - 1) * $pin_pitch / 2}]
    place_row $names south [snap $start $track_pitch 0.23] $pin_pitch
}

set names [list s_axis_smp_tvalid {*}[bus m_axis_cmb_tdata 15 0] {*}[bus m_axis_cmb_tdata 31 16] m_axis_cmb_tvalid]
lassign [south_channel $lanes] left right
set start [expr {($left + $right) / 2 - ([llength $names] - 1) * $pin_pitch / 2}]
place_row $names south [snap $start $track_pitch 0.23] $pin_pitch

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# Clock pins at the middle of the logic band, AHB-Lite above them, resets
# and test pins below.
set track_pitch 0.68
set pin_pitch   [expr {8 * $track_pitch}]
lassign [logic_band] band_bottom band_top
set middle [snap [expr {($band_bottom + $band_top) / 2}] $track_pitch 0.34]

place_row {clk_smp clk_core hclk} west [expr {$middle - 4 * $pin_pitch}] [expr {4 * $pin_pitch}]

set names [list hresetn hsel {*}[bus htrans 1 0] hwrite {*}[bus hsize 2 0] hready {*}[bus haddr 11 0] \
               {*}[bus hwdata 31 0] hreadyout hresp {*}[bus hrdata 31 0]]
place_row $names west [expr {$middle + 8 * $pin_pitch}] $pin_pitch

set names [list rst_core_n rst_smp_n scan_en test_mode {*}[bus scan_in 7 0] {*}[bus scan_out 7 0]]
place_row $names west [expr {$middle - 8 * $pin_pitch}] [expr {-$pin_pitch}]
