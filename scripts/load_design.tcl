# ============================================================================
# load_design.tcl : views, database, constraints and parasitics for reports
# ============================================================================

set misses 0

proc miss {message} {
    global misses
    incr misses
    puts "MISS $message"
}

# Anything that can't be read stops the report, since a partial report would
# read as a pass.
proc fail {message} {
    global report
    puts "MISS $message"
    puts "$report FAIL: cannot read the design"
    exit 1
}

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------

set odb build/flow/results/sky130hd/acr/base/4_cts.odb
if {[info exists ::env($odb_variable)]} {
    set odb $::env($odb_variable)
}
set views build/flow/views
if {[info exists ::env(VIEWS)]} {
    set views $::env(VIEWS)
}

# The SRAMs have only a typical view, which every corner reads.
set sram_views [glob -nocomplain $views/sky130_sram_*_TT_1p8V_25C.lib]
if {[llength $sram_views] == 0} {
    fail "no SRAM view in $views"
}

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners {*}[dict keys $corners]
dict for {corner file} $corners {
    foreach lib [concat [list $kit/$file] $sram_views] {
        if {![file readable $lib]} {
            fail "corner $corner: cannot read $lib"
        }
        if {[catch {read_liberty -corner $corner $lib} message]} {
            fail "corner $corner: $lib: $message"
        }
    }
}

if {![file readable $odb]} {
    fail "cannot read database $odb"
}
if {[catch {read_db $odb} message]} {
    fail "database $odb: $message"
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
        fail "no timing view of [$master getName]"
    }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "constraints $sdc: $message"
}

# Extracted parasitics when the SPEF variable names one file for each corner,
# as in "slow a.spef fast b.spef", else an estimate from placement
if {[info exists ::env($spef_variable)]} {
    foreach corner [dict keys $corners] {
        if {![dict exists $::env($spef_variable) $corner]} {
            fail "$spef_variable names no file for corner $corner"
        }
        set spef [dict get $::env($spef_variable) $corner]
        if {![file readable $spef] || [catch {read_spef -corner $corner $spef} message]} {
            fail "corner $corner: cannot read $spef"
        }
    }
    puts "Parasitics: extracted"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    puts "Parasitics: estimated from placement"
}
