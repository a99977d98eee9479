# ============================================================================
# balance_taps.tcl : delay ahead of the early taps of the clocks
# ============================================================================

# The tree below each tap is built on its own, so a tap with fewer sinks, or
# with SRAM clock pins only, comes out earlier than the others. Buffers ahead
# of such a tap bring the mean arrival of its sinks to the latest tap's, over
# all three clocks, so that the trees share one insertion target.

source $::env(FLOW_DIR)/clock_latency.tcl

set delay_buffer sky130_fd_sc_hd__clkbuf_2
set buffer_delay 0.40
set tolerance    0.10
set tap_pattern  {(?:^|/)(clk_smp|clk_core|hclk)_tap_}

# Tap that drives a sink, found by walking up the buffers and clock gates of
# its tree
proc tap_of {iterm tap_pattern} {
    for {set depth 0} {$depth < 24} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            return ""
        }
        set inst [[$net getFirstOutput] getInst]
        if {[regexp $tap_pattern [$inst getName]]} {
            return $inst
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm CLK]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# The trunk, its taps and the delay buffers come from insert_buffer as signal
# nets, which estimate_parasitics takes with the signal wire model (met1's
# resistance and capacitance) instead of the clock one. Global routing marks
# them as clock nets, so they are marked here too, before each estimate.
proc mark_clock_nets {} {
    foreach net [sta::find_all_clk_nets] {
        $net setSigType CLOCK
    }
}

set_propagated_clock [all_clocks]
mark_clock_nets
estimate_parasitics -placement

# Port 1 of every SRAM is deselected, so only port 0's clock pin counts.
set taps [dict create]
set sinks 0
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin lib_pin_name] eq "clk1"} {
        continue
    }
    incr sinks
    set tap [tap_of [sta::sta_to_db_pin $pin] $tap_pattern]
    if {$tap ne ""} {
        dict lappend taps [$tap getName] $pin
    }
}
puts "$sinks clock sinks under [dict size $taps] taps"

# The target is the mean arrival at ss of the latest tap that has no delay
# buffer, taken again in every round. Delay buffers ahead of the other taps
# lighten the trunk's load, so every tap comes out earlier after a round, and
# a target kept from the first round put delay buffers ahead of the latest
# tap as well (run cts-13). A tap that overshoots with its own buffers does
# not raise the target, or the target creeps up round by round (run cts-15).
set delayed_taps {}
for {set round 0} {$round < 10} {incr round} {
    # The worst-slack report also brings the arrivals up to date.
    report_worst_slack -max
    set means [dict create]
    dict for {name pins} $taps {
        regexp $tap_pattern $name -> clock
        set times {}
        foreach pin $pins {
            set time [arrival $pin $clock slow]
            if {$time ne ""} {
                lappend times $time
            }
        }
        if {[llength $times] > 0} {
            dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
    }
    set free {}
    dict for {name mean} $means {
        if {$name ni $delayed_taps} {
            lappend free $mean
        }
    }
    set target [tcl::mathfunc::max {*}$free]
    if {$round == 0} {
        dict for {name mean} $means {
            puts [format "  %-50s %6d sinks %7.3f ns" $name [llength [dict get $taps $name]] $mean]
        }
    }

    # Each delay buffer is counted at more than it adds at ss, so that a
    # round does not overshoot and the next round adds what is still missing.
    set added 0
    dict for {name mean} $means {
        set count [expr {int(($target - $mean) / $buffer_delay)}]
        if {$target - $mean > $tolerance} {
            set count [expr {max(1, $count)}]
        }
        set tap [[ord::get_db_block] findInst $name]
        lassign [$tap getLocation] x y
        # Name the buffer and its net by the tap's local name, since
        # insert_buffer adds the module path itself. A full name comes out
        # with the path twice, and read_spef then misses the net.
        set local_name [lindex [split $name /] end]
        if {$count > 0 && $name ni $delayed_taps} {
            lappend delayed_taps $name
        }
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $name/A] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${local_name}_delay_${round}_$index -net_name ${local_name}_delay_${round}_${index}_net
            incr added
        }
    }
    puts [format "Tap balance round %d: target %.3f ns at ss, %d delay buffers added" $round $target $added]
    if {$added == 0} {
        break
    }

    # New buffers sit on top of their tap until they are legalized, which
    # spread them around the crowded centre and delayed the small taps by up
    # to 0.3 ns after this balance had ended (run cts-17), so every round is
    # timed on a legal placement.
    source $::env(FLOW_DIR)/cell_padding.tcl
    detailed_placement
    mark_clock_nets
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Early registers
# ----------------------------------------------------------------------------

# The tree builder leaves a few registers on a branch net of its tree, one
# level above the other sinks, and they come out early. Each register that
# is still more than the early limit ahead of the target gets delay buffers
# ahead of its own clock pin. The limit, the tolerance above and the spread
# of the latest tap's own sinks must stay within the 0.6 ns that shift
# allows over the three trees, which read 0.603 ns with a limit of 0.30
# (run cts-17).
set early_limit 0.25
report_worst_slack -max
set delayed 0
dict for {name pins} $taps {
    regexp $tap_pattern $name -> clock
    foreach pin $pins {
        set time [arrival $pin $clock slow]
        if {$time eq "" || $target - $time <= $early_limit} {
            continue
        }
        set count [expr {max(1, int(($target - $time) / $buffer_delay))}]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $delay_buffer -load_pins $pin \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clock_delay_${delayed}_$index -net_name clock_delay_${delayed}_${index}_net
        }
        incr delayed
    }
}
puts "$delayed early registers delayed"
mark_clock_nets
estimate_parasitics -placement
