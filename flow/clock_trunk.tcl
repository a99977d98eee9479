# ============================================================================
# clock_trunk.tcl : designed trunk of each clock ahead of the tree
# ============================================================================

# Each clock enters at the middle of the west edge, and two large repeaters
# carry it east along the middle of the logic band to the core's centre. The
# band is cut into regions by column and row, and each column's SRAM clock
# pins form one more region. At the centre a tap for each region drives a
# wire of its own to it, and the tree builder builds at most three levels
# below the tap. All taps share one feed point, so they differ only in their
# own wire and tree, which the balance after the tree evens out.

source $::env(FLOW_DIR)/geometry.tcl

lassign [core_box] core_left core_bottom core_right core_top
lassign [logic_band] band_bottom band_top
set width   [expr {$core_right - $core_left}]
set centre  [expr {$core_left + $width / 2}]
set quarter [expr {$core_left + $width / 4}]
set middle  [expr {($band_bottom + $band_top) / 2}]
set columns $::env(CTS_TAP_COLUMNS)
set rows    $::env(CTS_TAP_ROWS)

# A repeater for the given loads of a net, placed at a location. The tool
# names the new net after the loads' module and appends a number, which the
# tree builder then can't find, so the net takes the plain name given. The new
# buffer's input pin and output net are returned.
proc drive {net loads x y name} {
    set buffer [insert_buffer -buffer_cell $::env(CTS_TRUNK_BUFFER) -net $net -load_pins $loads \
                    -location [list $x $y] -buffer_name $name -net_name ${name}_out]
    set output [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]
    $output rename ${name}_out
    return [list [get_pins [get_full_name $buffer]/A] ${name}_out]
}

# The tree builder moves the driver of each net that it builds to the root of
# its tree, which would leave one repeater driving the wires of every region.
# Each tap is therefore fixed on the first free site of a row near the centre
# until the tree is built. ORFS sources this file inside a procedure, so the
# spans already taken in each row are kept in a global.
set ::occupied [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc fix_on_row {inst x y} {
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            break
        }
    }
    set site   [[$row getSite] getWidth]
    set width  [[$inst getMaster] getWidth]
    set bottom [$box yMin]
    set left   [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    set taken  [expr {[dict exists $::occupied $bottom] ? [dict get $::occupied $bottom] : {}}]
    set free 0
    while {!$free} {
        set free 1
        foreach span $taken {
            if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                set left [expr {[$box xMin] + ([lindex $span 1] - [$box xMin] + $site - 1) / $site * $site}]
                set free 0
            }
        }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    dict lappend ::occupied $bottom [list $left [expr {$left + $width}]]
}

# ----------------------------------------------------------------------------
# Taps and trunk of each clock
# ----------------------------------------------------------------------------

set row_height  [expr {($band_top - $band_bottom) / $rows}]
set site_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set tap_nets    {}
set trunk_nets  {}
set track       0
foreach clock {clk_smp clk_core hclk} {
    set net [[[[ord::get_db_block] findBTerm $clock] getNet] getName]
    set y   [expr {$middle + 40.0 * ($track - 1)}]
    incr track

    # Sinks by region. SRAM clock pins and clock gates are kept apart from the
    # registers, so that the tree builder adds no level to separate them.
    set loads [dict create]
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x_dbu y_dbu
        set x [ord::dbu_to_microns $x_dbu]
        set column [expr {max(0, min($columns - 1, int(($x - $core_left) * $columns / $width)))}]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match sky130_sram_* $master]} {
            set kind sram
        } elseif {[string match *dlclkp* $master]} {
            set kind gate
        } else {
            set kind row[expr {max(0, min($rows - 1, int(([ord::dbu_to_microns $y_dbu] - $band_bottom) / $row_height)))}]
        }
        dict lappend loads $kind,$column $pin
    }

    # Register and SRAM taps at the centre, four rows deep. The tree builder
    # takes a net driven by one of its own buffers as built already, so a tap
    # is a trunk repeater.
    set taps {}
    foreach region [lsort [dict keys $loads]] {
        lassign [split $region ,] kind column
        if {$kind eq "gate"} {
            continue
        }
        set tap_y [expr {$y + $site_height * ([llength $taps] % 4)}]
        lassign [drive $net [dict get $loads $region] $centre $tap_y ${clock}_tap_${kind}_${column}] input output
        fix_on_row [[sta::sta_to_db_pin $input] getInst] $centre $tap_y
        lappend taps $input
        lappend tap_nets $output
    }
    puts "$clock: [llength $taps] taps"

    # A clock gate delays its registers by about one repeater, so the gate
    # taps are fed one repeater earlier, from the first trunk repeater.
    set gate_taps {}
    foreach region [lsort [dict keys $loads gate,*]] {
        lassign [split $region ,] kind column
        lassign [drive $net [dict get $loads $region] $quarter $y ${clock}_tap_${kind}_${column}] input output
        lappend gate_taps $input
        lappend trunk_nets $output
    }

    # Trunk repeaters at the quarter point and at the pin
    lassign [drive $net $taps $quarter $y ${clock}_trunk_1] input output
    lassign [drive $net [concat [list $input] $gate_taps] $core_left $y ${clock}_trunk_0] input output
    lappend trunk_nets $output $net
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The tree builder builds below a clock gate only if the gated net is listed,
# and can't find a name that holds brackets, so each gated net takes a plain
# name.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            $gated rename gated_clock_$gates
            lappend tap_nets gated_clock_$gates
            incr gates
        }
    }
}
puts "$gates gated clock nets"

# ----------------------------------------------------------------------------
# Trunk wires and tree settings
# ----------------------------------------------------------------------------

# Double width and spacing on the trunk, so its long runs keep their slew.
# The nets into the stacked taps at the centre keep the default rule. With
# the wide rule there, global routing counted a usage of 612 against a
# capacity of 14 in one tile and did not recover in 30 iterations.
create_ndr -name clock_trunk -width {*2} -spacing {*2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}

# The tree builder takes a net whose driver is one of its own buffers as built
# already, so the trunk's repeaters are kept out of its list. Its repair of
# clock nets re-levels the whole timing graph for each repeater and had not
# finished after ten minutes at this size, so it is left out. Every trunk
# wire ends in a repeater within about 2 mm.
set ::env(CTS_ARGS) [list -clk_nets $tap_nets -buf_list $::env(CTS_BUF_LIST) -root_buf [lindex $::env(CTS_BUF_LIST) end] \
                         -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
                         -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels -apply_ndr none]
