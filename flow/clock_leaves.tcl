# ============================================================================
# clock_leaves.tcl : stray sinks moved to a nearer leaf of their tree
# ============================================================================

# The tree builder's clustering can leave a register on a leaf buffer far
# from it, which lengthens the leaf's wire and slows the clock edge at every
# sink of that leaf. A sink farther than the limit from its leaf buffer is
# moved to the nearest leaf whose buffer lies within the limit and that has
# room, below the same clock gate, or below any register tap of the same
# clock. The taps are balanced to one insertion target after this, so the
# sink keeps its clock's latency. SRAM clock pins are left where they are.

set stray_limit [ord::microns_to_dbu 150]
set leaf_room   [expr {$::env(CTS_CLUSTER_SIZE) + 4}]

proc is_tree_buffer {inst} {
    return [regexp {(^|/)(clkbuf_|clock_delay_)} [$inst getName]]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc distance {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Root of a leaf buffer: the first net above it that no tree buffer drives
proc tree_root {inst} {
    for {set depth 0} {$depth < 24} {incr depth} {
        set net [[$inst findITerm A] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
            return $net
        }
        set inst [$driver getInst]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Leaves by tree
# ----------------------------------------------------------------------------

set leaves [dict create]
foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
        continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && ![is_tree_buffer [$iterm getInst]]} {
            incr sinks
        }
    }
    if {$sinks == 0} {
        continue
    }
    set root [[tree_root [$driver getInst]] getName]
    if {[regexp {_tap_sram_} $root]} {
        continue
    }
    regsub {^(clk_smp|clk_core|hclk)_tap_row[0-9]+_[0-9]+_out$} $root {\1 registers} root
    dict lappend leaves $root [list $net [pin_xy $driver] $sinks]
}

# ----------------------------------------------------------------------------
# Stray sinks
# ----------------------------------------------------------------------------

set moved 0
set kept  0
dict for {root list} $leaves {
    set load [dict create]
    foreach leaf $list {
        dict set load [[lindex $leaf 0] getName] [lindex $leaf 2]
    }
    foreach leaf $list {
        lassign $leaf net origin
        set strays {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [is_tree_buffer [$iterm getInst]]} {
                continue
            }
            set far [distance [pin_xy $iterm] $origin]
            if {$far > $stray_limit} {
                lappend strays [list $iterm $far]
            }
        }
        foreach stray $strays {
            lassign $stray iterm far
            set place [pin_xy $iterm]
            set best NULL
            set best_distance $far
            foreach other $list {
                lassign $other other_net other_origin
                set reach [distance $place $other_origin]
                if {$other_net ne $net && $reach <= $stray_limit && $reach < $best_distance
                        && [dict get $load [$other_net getName]] < $leaf_room} {
                    set best $other_net
                    set best_distance $reach
                }
            }
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {$best eq "NULL"} {
                puts [format "clock leaves: %s kept on %s, %.1f um from its buffer, no leaf of %s nearer" \
                          $name [$net getName] [ord::dbu_to_microns $far] $root]
                incr kept
                continue
            }
            $iterm disconnect
            $iterm connect $best
            dict incr load [$best getName]
            dict incr load [$net getName] -1
            puts [format "clock leaves: %s moved from %s (%.1f um) to %s (%.1f um)" $name [$net getName] \
                      [ord::dbu_to_microns $far] [$best getName] [ord::dbu_to_microns $best_distance]]
            incr moved
        }
    }
}
puts "clock leaves: $moved stray sinks moved, $kept kept"
