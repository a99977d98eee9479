# ============================================================================
# clock_nets.tcl : clock nets under placement and routing parasitics
# ============================================================================

set report        "CLOCK NETS"
set odb_variable  CLOCK_NETS_ODB
set spef_variable CLOCK_NETS_SPEF
set sdc           constraints/acr_func.sdc
set corners {
    slow sky130_fd_sc_hd__ss_100C_1v60.lib
}
source scripts/load_design.tcl
source flow/clock_latency.tcl

foreach variable {CLOCK_NETS_SEGMENTS CLOCK_NETS_OUT} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
}
set out $::env(CLOCK_NETS_OUT)
file mkdir $out
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Nets of the three trees
# ----------------------------------------------------------------------------

# Every net that a buffer, inverter or clock gate of a tree drives, found
# from each clock port down to the sinks
set clock_nets {}
set seen [dict create]
foreach clock {clk_core clk_smp hclk} {
    set queue [list [[$block findBTerm $clock] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        lappend clock_nets [list $clock $net]
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {__(clkbuf|buf|inv|clkinv|s?dlclkp)_} $master]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
}
puts "[llength $clock_nets] clock nets"

proc sta_pin {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "no timing pin $name"
    }
    return $pin
}

# One line a net: driver, its input and output arrival and output slew, and
# the latest arrival and slew at its loads, all late at ss
proc write_nets {file} {
    global clock_nets
    set channel [open $file w]
    foreach item $clock_nets {
        lassign $item clock net
        set driver [$net getFirstOutput]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "NULL"} {
            set fields [list port port 0.0 0.0 0.0]
        } else {
            set inst [$driver getInst]
            set input ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                    set input [latency [sta_pin $iterm] $clock slow max]
                }
            }
            set output [sta_pin $driver]
            set fields [list [$inst getName] [[$inst getMaster] getName] $input \
                            [latency $output $clock slow max] [get_property $output slew_max_rise]]
        }
        set latest ""
        set slew 0.0
        foreach iterm $loads {
            set pin [sta_pin $iterm]
            set time [latency $pin $clock slow max]
            if {$time ne "" && ($latest eq "" || $time > $latest)} {
                set latest $time
            }
            set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        }
        puts $channel [join [concat [list $clock [$net getName] [llength $loads]] $fields [list $latest $slew]] "\t"]
    }
    close $channel
}

# Late and midpoint arrival of every sink, as the clock report counts them
proc write_sinks {file} {
    set channel [open $file w]
    foreach clock {clk_core clk_smp hclk} {
        foreach pin [clock_sinks $clock] {
            set late [latency $pin $clock slow max]
            if {$late ne ""} {
                puts $channel [join [list $clock [get_full_name $pin] $late [arrival $pin $clock slow]] "\t"]
            }
        }
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Both estimates
# ----------------------------------------------------------------------------

# The worst-slack report also brings the arrivals up to date.
estimate_parasitics -placement -spef_file $out/placement.spef
report_worst_slack -max
write_nets $out/placement_nets.tsv
write_sinks $out/placement_sinks.tsv

if {[catch {read_global_route_segments $::env(CLOCK_NETS_SEGMENTS)} message]} {
    fail "global routes $::env(CLOCK_NETS_SEGMENTS): $message"
}
estimate_parasitics -global_routing -spef_file $out/routing.spef
report_worst_slack -max
write_nets $out/routing_nets.tsv
write_sinks $out/routing_sinks.tsv
puts "$report written to $out"
