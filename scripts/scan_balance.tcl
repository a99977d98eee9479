# ============================================================================
# scan_balance.tcl : eight scan chains within 10% of each other
# ============================================================================

# The input is a stitched database, whose chains are traced from the ports,
# or the chain table that the stitch writes.
set input build/flow/results/sky130hd/acr/base/6_final.odb
if {[info exists ::env(SCAN_INPUT)]} {
    set input $::env(SCAN_INPUT)
}
set chains    8
set tolerance 0.10

proc stop {message} {
    puts "FAIL scan balance: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------

set flops   [dict create]
set lockups [dict create]

if {[file extension $input] ne ".odb"} {
    if {[catch {open $input} stream]} {
        stop "cannot read $input"
    }
    set number 0
    foreach line [split [read $stream] "\n"] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        lassign $fields chain scan_in scan_out count latches
        if {[llength $fields] != 5 || ![string is integer -strict $chain] || ![string is integer -strict $count]
                || ![string is integer -strict $latches]} {
            stop "$input line $number is not 'chain scan_in scan_out flops lockups': $line"
        }
        if {$scan_in ne "scan_in\[$chain\]" || $scan_out ne "scan_out\[$chain\]"} {
            stop "$input line $number: chain $chain runs from $scan_in to $scan_out"
        }
        if {[dict exists $flops $chain]} {
            stop "$input line $number: chain $chain is listed twice"
        }
        dict set flops   $chain $count
        dict set lockups $chain $latches
    }
    close $stream
}

# ----------------------------------------------------------------------------
# Chains traced through the database
# ----------------------------------------------------------------------------

# The scan path enters a flop at SCD and a lockup latch at D. Repair may
# put buffers and delay cells on it, and every cell with one signal input
# and one signal output is followed as one.
proc is_repeater {master} {
    set inputs  0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && [string match CORE* [$master getType]]}]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Scan inputs, latch inputs and scan outputs that the given nets reach
proc scan_sinks {nets} {
    set sinks {}
    set seen [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend sinks [list flop $inst]
            } elseif {$pin eq "D" && [string match *__dlxtn_* [$master getName]]} {
                lappend sinks [list lockup $inst]
            } elseif {[is_repeater $master]} {
                lappend nets {*}[output_nets $inst]
            } elseif {$pin eq "A" && [string match scan_out_gate_* [$inst getName]]} {
                # The stitch holds each scan_out low outside shift by an AND
                # gate with scan_en, whose A input is the chain's end. The
                # gate drives the port buffer scan_out_buffer_N, which is
                # followed as a repeater, and only that buffer reaches the pin.
                lappend nets {*}[output_nets $inst]
            }
        }
    }
    return $sinks
}

if {[file extension $input] eq ".odb"} {
    if {[catch {read_db $input} message] || [ord::get_db_block] eq "NULL"} {
        stop "cannot read a design from $input ($message)"
    }
    set block [ord::get_db_block]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            stop "scan_in\[$chain\] is missing or unconnected"
        }
        set nets    [list [$port getNet]]
        set count   0
        set latches 0
        set seen    [dict create]
        set last    "scan_in\[$chain\]"
        while {1} {
            set sinks [scan_sinks $nets]
            if {[llength $sinks] != 1} {
                stop "chain $chain reaches [llength $sinks] scan inputs or ports after $last: [lmap sink $sinks {lindex $sink 0}]"
            }
            lassign [lindex $sinks 0] kind target
            if {$kind eq "port"} {
                if {$target ne "scan_out\[$chain\]"} {
                    stop "chain $chain ends at $target"
                }
                break
            }
            set last [$target getName]
            if {[dict exists $seen $last]} {
                stop "chain $chain passes $last twice"
            }
            dict set seen $last 1
            if {$kind eq "flop"} {
                incr count
            } else {
                incr latches
            }
            set nets [output_nets $target]
        }
        dict set flops   $chain $count
        dict set lockups $chain $latches
    }
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

set expected {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend expected $chain
}
if {[lsort -integer [dict keys $flops]] ne $expected} {
    stop "found chains [lsort -integer [dict keys $flops]], not 0 to [expr {$chains - 1}]"
}

set lengths [dict values $flops]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
dict for {chain count} $flops {
    puts [format "chain %d: %5d flops, %d lockup latches" $chain $count [dict get $lockups $chain]]
}
if {$shortest <= 0} {
    stop "a chain holds no flop"
}

set spread [expr {double($longest - $shortest) / $shortest}]
set figures [format "%d chains of %d to %d flops, the longest %.1f%% above the shortest" $chains $shortest $longest [expr {100.0 * $spread}]]
if {$spread <= $tolerance} {
    puts "PASS scan balance: $figures, target 10%"
} else {
    puts "FAIL scan balance: $figures, target 10%"
    exit 1
}
