# ============================================================================
# clock_report.tcl : insertion, skew and crossing arrival of the trees
# ============================================================================

set insertion_limit 3.5
set skew_limit      0.6
set crossing_limit  0.6
set misses 0

proc miss {message} {
    global misses
    incr misses
    puts "MISS $message"
}

# Database and SRAM views, by default the flow's
set results build/flow/results/sky130hd/acr/base
set odb $results/4_cts.odb
if {[info exists ::env(CLOCK_ODB)]} {
    set odb $::env(CLOCK_ODB)
}
set views build/flow/views
if {[info exists ::env(VIEWS)]} {
    set views $::env(VIEWS)
}

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set libs [dict create \
    slow [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib] \
    fast [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]]
define_corners slow fast
dict for {corner files} $libs {
    foreach lib [concat $files [glob $views/*.lib]] {
        read_liberty -corner $corner $lib
    }
}
read_db $odb

set ::clock_tree_built 1
read_sdc constraints/acr_func.sdc

# Extracted parasitics if CLOCK_SPEF gives {slow FILE fast FILE}, else an
# estimate from placement
if {[info exists ::env(CLOCK_SPEF)]} {
    dict for {corner spef} $::env(CLOCK_SPEF) {
        read_spef -corner $corner $spef
    }
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
}
report_worst_slack -max

source flow/clock_latency.tcl

# Clock pin of the register that owns a data pin
proc register_clock {pin clock_pins} {
    set instance [file dirname [get_full_name $pin]]
    if {![dict exists $clock_pins $instance]} {
        return ""
    }
    return [dict get $clock_pins $instance]
}

# ----------------------------------------------------------------------------
# Insertion and skew within each domain
# ----------------------------------------------------------------------------

# Sinks are the registers' clock pins and the SRAMs' port-0 clock pins.
# Port 1 is deselected, so its clock pin launches and captures nothing.
proc domain_sinks {clock} {
    set sinks [dict create]
    set srams [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] \
                   -filter "lib_pin_name == clk0"]
    foreach pin [concat [all_registers -clock $clock -clock_pins] $srams] {
        if {[get_property $pin lib_pin_name] ne "clk1"} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
    return [dict values $sinks]
}

puts [format "%-9s %-5s %6s %8s %8s %8s %8s" clock corner sinks min mean max skew]
foreach clock {clk_core clk_smp hclk} {
    set sinks [domain_sinks $clock]

    # A sink on the clock port's own net means that no tree was built.
    set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {[regexp {^(CLK|clk0|clk1|GATE)$} [[$iterm getMTerm] getName]]} {
                miss "$clock drives [[$iterm getInst] getName] straight from its port, no tree is built"
                break
            }
        }
    }

    foreach corner {slow fast} {
        set times {}
        set first ""
        set last ""
        foreach pin $sinks {
            set time [arrival $pin $clock $corner]
            if {$time eq ""} {
                continue
            }
            if {[llength $times] == 0 || $time < [tcl::mathfunc::min {*}$times]} {
                set first [get_full_name $pin]
            }
            if {[llength $times] == 0 || $time > [tcl::mathfunc::max {*}$times]} {
                set last [get_full_name $pin]
            }
            lappend times $time
        }
        if {[llength $times] == 0} {
            miss "$clock at $corner: no propagated clock reaches any sink"
            continue
        }
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set skew [expr {$high - $low}]
        puts [format "%-9s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $times] $low $mean $high $skew]
        puts "          earliest $first, latest $last"
        if {$corner eq "slow" && $high > $insertion_limit} {
            miss [format "%s insertion %.3f ns at ss exceeds %.1f ns" $clock $high $insertion_limit]
        }
        if {$skew > $skew_limit} {
            miss [format "%s skew %.3f ns at %s exceeds %.1f ns" $clock $skew $corner $skew_limit]
        }
    }
}

# ----------------------------------------------------------------------------
# clk_smp and clk_core at the registers of their crossings
# ----------------------------------------------------------------------------

# For each path between the two clocks, the launching and the capturing
# register's clock arrivals are compared.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [file dirname [get_full_name $pin]] $pin
}

puts ""
puts [format "%-20s %-5s %6s %10s" crossing corner paths "worst (ns)"]
foreach {from to} {clk_smp clk_core clk_core clk_smp} {
    foreach corner {slow fast} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -corner $corner \
                      -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set worst ""
        set measured 0
        foreach end $ends {
            set launch  [register_clock [get_property $end startpoint] $clock_pins]
            set capture [register_clock [get_property $end endpoint] $clock_pins]
            if {$launch eq "" || $capture eq ""} {
                continue
            }
            set launched [arrival $launch $from $corner]
            set captured [arrival $capture $to $corner]
            if {$launched eq "" || $captured eq ""} {
                continue
            }
            set difference [expr {abs($captured - $launched)}]
            if {$worst eq "" || $difference > $worst} {
                set worst $difference
            }
            incr measured
        }
        if {$measured == 0} {
            miss "$from to $to at $corner: no register-to-register crossing could be measured"
            continue
        }
        puts [format "%-20s %-5s %6d %10.3f" "$from > $to" $corner $measured $worst]
        if {$worst > $crossing_limit} {
            miss [format "%s to %s: arrival differs by %.3f ns at %s, over %.1f ns" $from $to $worst $corner $crossing_limit]
        }
    }
}

if {$misses > 0} {
    puts "CLOCK REPORT FAIL: $misses misses"
    exit 1
}
puts "CLOCK REPORT PASS"
