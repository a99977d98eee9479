# ============================================================================
# handoff_timing.tcl : hand-off SDC or timing model at one corner
# ============================================================================

# ----------------------------------------------------------------------------
# Corner, database, constraints and parasitics
# ----------------------------------------------------------------------------

# Only this corner is loaded. With several corners in one session the fast
# model takes the slow corner's clock to output.
set corner $::env(HANDOFF_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach view [glob $::env(HANDOFF_VIEWS)/sky130_sram_*_TT_1p8V_25C.lib] {
    read_liberty $view
}
read_db $::env(HANDOFF_ODB)

# The SDC measures the clocks' mean arrival as it is read, so the parasitics
# come first.
if {$::env(HANDOFF_SPEF) ne ""} {
    read_spef $::env(HANDOFF_SPEF)
    set parasitics "extracted ($::env(HANDOFF_SPEF))"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set output $::env(HANDOFF_FILE)

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The SDC has no set_driving_cell, so the clock port's driver is left out of
# the arcs, and the source latency is zero, so the arcs carry the block's own
# clock insertion.
if {$::env(HANDOFF_KIND) eq "lib"} {
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name acr_$corner -cell_name acr $output

    # Supplies as pg_pin, not as signal inputs that a netlist would have to
    # drive
    set file [open $output]
    set model [read $file]
    close $file
    set voltage [dict get {ss_100C_1v60 1.60 tt_025C_1v80 1.80 ff_n40C_1v95 1.95} $corner]
    regsub {(\n  nom_voltage[^\n]*\n)} $model "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" model
    foreach {name type} {VDD primary_power VSS primary_ground} {
        set pattern "\n    pin\\(\"$name\"\\) \\{\[^\}\]*\\}"
        if {![regsub $pattern $model "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }" model]} {
            error "no pin $name in the timing model"
        }
    }
    set file [open $output w]
    puts -nonewline $file $model
    close $file
    puts "timing model at $corner, parasitics $parasitics: $output"
    exit
}

# ----------------------------------------------------------------------------
# Stand-alone SDC
# ----------------------------------------------------------------------------

# Port delays that count from a register's clock pin become plain numbers at
# this corner: the pin's clock arrival is added to an input delay and taken
# from an output delay.
proc clock_arrival {pin_name side} {
    set pin [get_pins $pin_name]
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
        error "no clock arrival at $pin_name"
    }
    return [sta::time_sta_ui [$path arrival]]
}

report_worst_slack -max
report_worst_slack -min
write_sdc -no_timestamp $output.written
set written [open $output.written]
set sdc [open $output w]
puts $sdc "# [file tail $output] : [file rootname [file tail $::env(HANDOFF_SDC)]] at $corner, stand-alone"
puts $sdc "# Written by flow/handoff_timing.tcl from $::env(HANDOFF_SDC) with parasitics $parasitics."
puts $sdc "# Port delays hold the clock arrival at this corner and are valid at it only."
set resolved 0
while {[gets $written line] >= 0} {
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line \
             -> command direction delay options pin ports]} {
        set side [expr {[string match *-min* $options] ? "min" : "max"}]
        set arrival [clock_arrival $pin $side]
        set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
        set line [format "%s %.4f %s %s" $command $delay $options $ports]
        incr resolved
    }
    if {[string match *-reference_pin* $line]} {
        error "unresolved reference pin: $line"
    }
    puts $sdc $line
}
close $written
close $sdc
file delete $output.written
puts "$resolved port delays as numbers at $corner, parasitics $parasitics: $output"
