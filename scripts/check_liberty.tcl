# ============================================================================
# check_liberty.tcl : timing model against the block's own timing
# ============================================================================

set corner $::env(LIBERTY_CORNER)
set model  $::env(LIBERTY_MODEL)
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL liberty $message"
}

proc arc {key} {
    return [join [lsearch -all -inline -not -exact $key ""]]
}

proc stop {message} {
    global corner
    puts "FAIL liberty $corner: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Corner and database
# ----------------------------------------------------------------------------

foreach file [list $model $::env(LIBERTY_ODB) $::env(LIBERTY_SDC)] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set views [glob -nocomplain $::env(VIEWS)/sky130_sram_*_TT_1p8V_25C.lib]
if {[llength $views] == 0} {
    stop "no SRAM view in $::env(VIEWS)"
}
foreach view $views {
    read_liberty $view
}
read_db $::env(LIBERTY_ODB)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The mode's clocks, cases and exceptions, without the port delays, driving
# cells and derates. write_timing_model applies no derate, so the top derates
# the model's arcs itself.
set file [open $::env(LIBERTY_SDC)]
set sdc [read $file]
close $file
set loads {}
foreach {line load port} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $sdc] {
    dict set loads $port $load
}
regsub -all -line {^(set_input_delay|set_output_delay|set_driving_cell|set_timing_derate) .*$} $sdc {} sdc
set bare [file tempfile bare_name .sdc]
puts $bare $sdc
close $bare
read_sdc $bare_name
file delete $bare_name
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The estimate takes the port loads in when it is made, so it follows the SDC.
if {[info exists ::env(LIBERTY_SPEF)] && $::env(LIBERTY_SPEF) ne ""} {
    if {![file readable $::env(LIBERTY_SPEF)] || [catch {read_spef $::env(LIBERTY_SPEF)} message]} {
        stop "cannot read $::env(LIBERTY_SPEF)"
    }
    set parasitics "extracted"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}

# ----------------------------------------------------------------------------
# The block's own timing
# ----------------------------------------------------------------------------

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc keep_worst {key value} {
    global measured
    if {![dict exists $measured $key] || $value > [dict get $measured $key]} {
        dict set measured $key $value
    }
}

set measured {}

# Setup and hold at each input, launched at the capture clock's edge with no
# input delay, as the model counts them
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    unset_input_delay $data_inputs
    set_input_delay 0 -clock $clock $data_inputs
    foreach port $data_inputs {
        foreach rf {rise fall} {
            foreach {side check} {max setup min hold} {
                set ends [find_timing_paths -${rf}_from $port -to $clock -path_delay $side \
                              -group_path_count 10 -endpoint_path_count 1]
                foreach end $ends {
                    if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} {
                        continue
                    }
                    set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
                    set arrival [ns [$end data_arrival_time]]
                    set latency [ns [$end target_clk_delay]]
                    set margin  [ns [$end margin]]
                    set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
                    keep_worst [list [get_full_name $port] ${check}_$edge $clock_name $rf] $value
                }
            }
        }
    }
}
unset_input_delay $data_inputs

# Clock to output at each output, at the output's load
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set_output_delay 0 -clock $clock [all_outputs]
    foreach launch {rise fall} {
        set edge [dict get {rise rising_edge fall falling_edge} $launch]
        set edge_time [ns [$clock time $launch]]
        foreach port [all_outputs] {
            foreach rf {rise fall} {
                set ends [find_timing_paths -${launch}_from $clock -${rf}_to $port -path_delay max \
                              -group_path_count 1 -endpoint_path_count 1]
                foreach end $ends {
                    if {[$end is_unconstrained]} {
                        continue
                    }
                    set value [expr {[ns [$end data_arrival_time]] - $edge_time}]
                    keep_worst [list [get_full_name $port] $edge $clock_name $rf] $value
                }
            }
        }
    }
    unset_output_delay [all_outputs]
}

# Clock insertion, over the clock pins of every register of each clock
foreach clock [all_clocks] {
    set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
    foreach pin [all_registers -clock_pins -clock $clock] {
        set vertex [lindex [$pin vertices] 0]
        foreach rf {rise fall} {
            foreach side {min max} {
                set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
                if {$path eq "NULL"} {
                    continue
                }
                set value [expr {[ns [$path arrival]] - [ns [$clock time $rf]]}]
                set key [list $clock_port ${side}_clock_tree_path "" $rf]
                if {$side eq "max"} {
                    keep_worst $key $value
                } elseif {![dict exists $measured $key] || $value < [dict get $measured $key]} {
                    dict set measured $key $value
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

proc interpolate {index values load} {
    if {[llength $index] == 0} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

set arcs {}
set pin_capacitance {}
set file [open $model]
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
        set table ""
    } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> capacitance]} {
        dict set pin_capacitance $pin $capacitance
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        if {$type ni {setup_rising setup_falling hold_rising hold_falling rising_edge falling_edge
                      min_clock_tree_path max_clock_tree_path}} {
            fail "$corner: $pin has a $type arc, which this check does not measure (line $number)"
        }
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
        set index {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> text]} {
        set index [split [string map {" " ""} $text] ,]
    } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> text]} {
        if {$table in {rise_transition fall_transition}} {
            continue
        }
        set rf [expr {[string match rise* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
        set values [split [string map {" " ""} $text] ,]
        # A timing analysis of the chip adds the output pin's own capacitance,
        # the wire inside the block, to the load it drives (run lib-2), so
        # the clock to output is read at both together.
        set load 0.0
        if {[dict exists $loads $pin]} {
            set load [dict get $loads $pin]
        }
        if {$type in {rising_edge falling_edge} && [dict exists $pin_capacitance $pin]} {
            set load [expr {$load + [dict get $pin_capacitance $pin]}]
        }
        dict set arcs [list $pin $type $related $rf] [interpolate $index $values $load]
    }
}
close $file
if {[dict size $arcs] == 0} {
    stop "no timing arc in $model"
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set worst_error 0.0
set worst_arc ""
dict for {key value} $measured {
    if {![dict exists $arcs $key]} {
        fail [format "%s: %s has %.3f ns in the database and no arc in the model" $corner [arc $key] $value]
        continue
    }
    set model_value [dict get $arcs $key]
    set error [expr {abs($model_value - $value)}]
    set tolerance [expr {max(0.010, 0.02 * abs($value))}]
    if {$error > $tolerance} {
        fail [format "%s: %s is %.3f ns in the model and %.3f ns in the database" $corner [arc $key] $model_value $value]
    }
    if {$error > $worst_error} {
        set worst_error $error
        set worst_arc $key
    }
}
dict for {key value} $arcs {
    if {![dict exists $measured $key]} {
        fail [format "%s: %s has %.3f ns in the model and no path in the database" $corner [arc $key] $value]
    }
}

set summary [format "%d arcs of %s, %d measured, parasitics %s, largest difference %.1f ps (%s)" \
                 [dict size $arcs] [file tail $model] [dict size $measured] $parasitics [expr {$worst_error * 1000}] [arc $worst_arc]]
if {$failures > 0} {
    puts "FAIL liberty $corner: $failures differences beyond 10 ps or 2%; $summary"
    exit 1
}
puts "PASS liberty $corner: every arc within 10 ps or 2%; $summary"
