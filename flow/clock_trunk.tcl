# ============================================================================
# clock_trunk.tcl : designed trunk of each clock ahead of the tree
# ============================================================================

# Each clock enters at the middle of the west edge. Its trunk runs east along
# the middle of the logic band through large repeaters to the core's centre
# and from there splits as an H-tree into equal columns, so that every column
# sees the same wire and the same number of repeaters. Each split point has
# one repeater for each arm, which keeps the trunk's loads and slews low. The
# last repeaters drive each column's registers in the band's north and south
# halves and its SRAM clock pins apart, and the tree builder builds the tree
# below each of them.

source $::env(FLOW_DIR)/geometry.tcl

lassign [core_box] core_left core_bottom core_right core_top
lassign [logic_band] band_bottom band_top
set width   [expr {$core_right - $core_left}]
set levels  $::env(CTS_TAP_LEVELS)
set columns [expr {1 << $levels}]

# A repeater for the given loads of a net, placed at a location. The tool
# names the new net after the loads' module and appends a number, which the
# tree builder then can't find, so the net takes the plain name given. The new
# buffer's input pin and output net are returned.
proc drive {net loads x y name} {
    set buffer [insert_buffer -buffer_cell $::env(CTS_TRUNK_BUFFER) -net $net -load_pins $loads \
                    -location [list $x $y] -buffer_name $name -net_name $name]
    set output [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]
    $output rename $name
    return [list [get_pins [get_full_name $buffer]/A] $name]
}

proc node_x {core_left width level index} {
    return [expr {$core_left + ($index + 0.5) * $width / (1 << $level)}]
}

set tap_nets   {}
set trunk_nets {}
set row 0
foreach clock {clk_smp clk_core hclk} {
    set net [[[[ord::get_db_block] findBTerm $clock] getNet] getName]
    set y   [expr {($band_bottom + $band_top) / 2 + 40.0 * ($row - 1)}]
    incr row

    # Sinks by column, SRAM clock pins apart from the registers so that the
    # tree builder adds no level to separate them, and registers split into
    # the band's north and south halves to keep each tree shallow
    set loads [dict create]
    set middle [expr {($band_bottom + $band_top) / 2}]
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set x [ord::dbu_to_microns $x]
        set column [expr {max(0, min($columns - 1, int(($x - $core_left) * $columns / $width)))}]
        if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set kind sram
        } elseif {[ord::dbu_to_microns $y] > $middle} {
            set kind north
        } else {
            set kind south
        }
        dict lappend loads $column,$kind $pin
    }

    # From the columns up to the centre, one repeater for each arm at its
    # split point
    set inputs [dict create]
    for {set level [expr {$levels - 1}]} {$level >= 0} {incr level -1} {
        set above [dict create]
        for {set node 0} {$node < (1 << $level)} {incr node} {
            set x [node_x $core_left $width $level $node]
            foreach child [list [expr {2 * $node}] [expr {2 * $node + 1}]] {
                if {$level == $levels - 1} {
                    foreach kind {north south sram} {
                        if {[dict exists $loads $child,$kind]} {
                            lassign [drive $net [dict get $loads $child,$kind] $x $y ${clock}_tap_${kind}_${child}] input output
                            dict lappend above $node $input
                            lappend tap_nets $output
                        }
                    }
                } elseif {[dict exists $inputs $child]} {
                    lassign [drive $net [dict get $inputs $child] $x $y ${clock}_arm_${level}_${child}] input output
                    dict lappend above $node $input
                    lappend trunk_nets $output
                }
            }
        }
        set inputs $above
    }
    puts "$clock: sinks in columns [lsort -unique [lmap key [dict keys $loads] {lindex [split $key ,] 0}]]"

    # Repeaters a quarter apart from the centre back to the west pin, the
    # last one at the pin itself
    set next [dict get $inputs 0]
    set stage 0
    set quarter [expr {$width / 4}]
    set centre  [node_x $core_left $width 0 0]
    for {set x [expr {$centre - $quarter}]} {$x > $core_left - $quarter / 2} {set x [expr {$x - $quarter}]} {
        set x [expr {max($x, $core_left)}]
        lassign [drive $net $next $x $y ${clock}_trunk_${stage}] input output
        set next [list $input]
        lappend trunk_nets $output
        incr stage
    }
    lappend trunk_nets $net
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

# Double width and spacing on the trunk, so its long runs keep their slew
create_ndr -name clock_trunk -width {*2} -spacing {*2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}

# The tree builder takes a net whose driver is one of its own buffers as built
# already, so the trunk's repeaters are kept out of its list.
set ::env(CTS_ARGS) [list -clk_nets $tap_nets -buf_list $::env(CTS_BUF_LIST) -root_buf [lindex $::env(CTS_BUF_LIST) end] \
                         -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
                         -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets]
