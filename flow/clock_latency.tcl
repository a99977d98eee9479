# ============================================================================
# clock_latency.tcl : clock arrival at a pin, per corner
# ============================================================================

# Latency of the rising clock edge at a clock pin, for one corner and the
# early (min) or late (max) side; empty when the clock does not reach it.
proc latency {pin clock corner side} {
    set found ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]} {
            continue
        }
        if {$path_corner ne $corner || $path_clock ne $clock} {
            continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

# Arrival midway between early and late
proc arrival {pin clock corner} {
    set late  [latency $pin $clock $corner max]
    set early [latency $pin $clock $corner min]
    if {$late eq "" || $early eq ""} {
        return ""
    }
    return [expr {($late + $early) / 2}]
}

# Registers' clock pins and the SRAMs' port 0 clock pins. Port 1 is
# deselected, so its clock pin launches and captures nothing, and a clock
# gate is a node of the tree rather than a sink.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $pin lib_pin_name] eq "clk1" || [string match *dlclkp* [get_property $cell ref_name]]} {
            continue
        }
        lappend sinks $pin
    }
    return $sinks
}
