# ============================================================================
# balance_taps.tcl : delay ahead of the early taps of the clocks
# ============================================================================

# The tree below each tap is built on its own, so a tap with fewer sinks, or
# with SRAM clock pins only, comes out earlier than the others. Buffers ahead
# of such a tap bring the mean arrival of its sinks to the latest tap's, over
# all three clocks, so that the trees share one insertion target.

source $::env(FLOW_DIR)/clock_latency.tcl

set delay_buffer sky130_fd_sc_hd__clkbuf_4
set tolerance    0.15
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
        if {[regexp $tap_pattern [$inst getName]] && [[$inst getMaster] getName] eq $::env(CTS_TRUNK_BUFFER)} {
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

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port 1 of every SRAM is deselected, so only port 0's clock pin counts.
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin lib_pin_name] ne "clk1"} {
        lappend sinks $pin
    }
}
set taps [dict create]
foreach pin $sinks {
    set tap [tap_of [sta::sta_to_db_pin $pin] $tap_pattern]
    if {$tap ne ""} {
        dict lappend taps [$tap getName] $pin
    }
}
puts "[llength $sinks] clock sinks under [dict size $taps] taps"

for {set round 0} {$round < 8} {incr round} {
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
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set added 0
    dict for {name mean} $means {
        if {$target - $mean > $tolerance} {
            set tap [[ord::get_db_block] findInst $name]
            lassign [$tap getLocation] x y
            set input [get_full_name [get_nets -of_objects [get_pins $name/A]]]
            insert_buffer -buffer_cell $delay_buffer -net $input -load_pins [get_pins $name/A] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${name}_delay -net_name ${name}_delay
            incr added
        }
    }
    puts [format "Tap balance round %d: target %.3f ns at ss, %d delay buffers added" $round $target $added]
    if {$added == 0} {
        break
    }
    estimate_parasitics -placement
}
