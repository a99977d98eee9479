# ============================================================================
# clock_report.tcl : insertion, skew and crossing arrival of the trees
# ============================================================================

set insertion_limit 3.5
set skew_limit      0.6
set crossing_limit  0.6

# ----------------------------------------------------------------------------
# Database, views and corners
# ----------------------------------------------------------------------------

set report        "CLOCK REPORT"
set odb_variable  CLOCK_ODB
set spef_variable CLOCK_SPEF
set sdc           constraints/acr_func.sdc
set corners {
    slow    sky130_fd_sc_hd__ss_100C_1v60.lib
    fast    sky130_fd_sc_hd__ff_n40C_1v95.lib
    typical sky130_fd_sc_hd__tt_025C_1v80.lib
}
source scripts/load_design.tcl

report_worst_slack -max

source flow/clock_latency.tcl

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set clocks {clk_core clk_smp hclk}
set sinks [dict create]
foreach clock $clocks {
    dict set sinks $clock [clock_sinks $clock]

    # A sink on the clock port's own net means that no tree was built.
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk0 GATE}} {
            miss "$clock drives [[$iterm getInst] getName] straight from its port, no tree is built"
            break
        }
    }
}

# Arrival of every sink, keyed by clock, corner and pin name
set arrivals [dict create]
foreach clock $clocks {
    foreach corner [dict keys $corners] {
        foreach pin [dict get $sinks $clock] {
            set time [arrival $pin $clock $corner]
            if {$time ne ""} {
                dict set arrivals $clock $corner [get_full_name $pin] $time
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Insertion and skew within each domain
# ----------------------------------------------------------------------------

# Arrival is the midpoint of the early and late latency, which is the tree's
# delay without the derates. Insertion is judged at ss, skew at every corner.
proc spread {times} {
    set names [dict keys $times]
    set values [dict values $times]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set first [lindex $names [lsearch -exact -real $values $low]]
    set last [lindex $names [lsearch -exact -real $values $high]]
    return [list [llength $values] $low $mean $high $first $last]
}

set means [dict create]
puts ""
puts [format "%-9s %-8s %6s %8s %8s %8s %8s" clock corner sinks min mean max skew]
foreach clock $clocks {
    foreach corner [dict keys $corners] {
        if {![dict exists $arrivals $clock $corner]} {
            miss "$clock at $corner: no propagated clock reaches any sink"
            continue
        }
        lassign [spread [dict get $arrivals $clock $corner]] count low mean high first last
        dict set means $clock $corner $mean
        set skew [expr {$high - $low}]
        puts [format "%-9s %-8s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $count $low $mean $high $skew]
        puts "          earliest $first"
        puts "          latest   $last"
        if {$corner eq "slow" && $high > $insertion_limit} {
            miss [format "%s insertion %.3f ns at ss exceeds %.1f ns" $clock $high $insertion_limit]
        }
        if {$skew > $skew_limit} {
            miss [format "%s skew %.3f ns at %s exceeds %.1f ns" $clock $skew $corner $skew_limit]
        }
    }
}

# In scan shift one clock drives all three pins, so the three trees form one
# domain there.
puts ""
puts [format "%-9s %-8s %6s %8s %8s %8s %8s" shift corner sinks min mean max skew]
foreach corner [dict keys $corners] {
    set times [dict create]
    foreach clock $clocks {
        if {[dict exists $arrivals $clock $corner]} {
            set times [dict merge $times [dict get $arrivals $clock $corner]]
        }
    }
    lassign [spread $times] count low mean high first last
    set skew [expr {$high - $low}]
    puts [format "%-9s %-8s %6d %8.3f %8.3f %8.3f %8.3f" clk_scan $corner $count $low $mean $high $skew]
    if {$skew > $skew_limit} {
        miss [format "clk_scan skew %.3f ns over the three trees at %s exceeds %.1f ns" $skew $corner $skew_limit]
    }
}

# ----------------------------------------------------------------------------
# clk_smp and clk_core at the registers of their crossings
# ----------------------------------------------------------------------------

# Every register that captures from the other clock is compared with every
# register of that clock in its fan-in, not only with the worst path's.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin lib_pin_name] ne "clk1"} {
        dict set clock_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
    }
}

proc clock_pin_of {pin clock_pins} {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $clock_pins $name]} {
        return ""
    }
    return [dict get $clock_pins $name]
}

puts ""
puts [format "%-20s %-8s %8s %8s %10s" crossing corner captures pairs "worst (ns)"]
foreach {from to} {clk_smp clk_core clk_core clk_smp} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set pairs {}
    foreach end $ends {
        set data [get_property $end endpoint]
        set capture [clock_pin_of $data $clock_pins]
        if {$capture eq ""} {
            continue
        }
        # A port among the startpoints gives two cells to get_cells (run
        # checks-2), so ports are skipped before any cell is asked for.
        foreach start [get_fanin -to $data -startpoints_only -flat] {
            if {[$start is_top_level_port] || [get_cells -quiet -of_objects $start] eq ""} {
                continue
            }
            set launch [clock_pin_of $start $clock_pins]
            if {$launch ne ""} {
                lappend pairs [list $launch $capture]
            }
        }
    }
    set pairs [lsort -unique $pairs]
    set captures [llength [lsort -unique [lmap pair $pairs {lindex $pair 1}]]]

    foreach corner [dict keys $corners] {
        set worst ""
        set measured 0
        foreach pair $pairs {
            lassign $pair launch capture
            if {![dict exists $arrivals $from $corner $launch] || ![dict exists $arrivals $to $corner $capture]} {
                continue
            }
            set difference [expr {abs([dict get $arrivals $to $corner $capture] - [dict get $arrivals $from $corner $launch])}]
            if {$worst eq "" || $difference > $worst} {
                set worst $difference
                set worst_pair $pair
            }
            incr measured
        }
        if {$measured == 0} {
            miss "$from to $to at $corner: no register-to-register crossing could be measured"
            continue
        }
        puts [format "%-20s %-8s %8d %8d %10.3f" "$from > $to" $corner $captures $measured $worst]
        if {$worst > $crossing_limit} {
            miss [format "%s to %s: arrival differs by %.3f ns at %s between %s and %s, over %.1f ns" \
                      $from $to $worst $corner {*}$worst_pair $crossing_limit]
        }
    }
}

# ----------------------------------------------------------------------------
# Mean arrival of each tree
# ----------------------------------------------------------------------------

puts ""
puts [format "%-8s %10s %10s %10s" corner clk_core clk_smp hclk]
foreach corner [dict keys $corners] {
    set row {}
    foreach clock $clocks {
        if {[dict exists $means $clock $corner]} {
            lappend row [format %.3f [dict get $means $clock $corner]]
        } else {
            lappend row -
        }
    }
    puts [format "%-8s %10s %10s %10s" $corner {*}$row]
}

if {$misses > 0} {
    puts "CLOCK REPORT FAIL: $misses misses"
    exit 1
}
puts "CLOCK REPORT PASS"
