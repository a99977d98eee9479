# ============================================================================
# power_cone.tcl : correlator power cones of a netlist against the RTL
# ============================================================================

yosys -import

set lanes   {0 1 2 3}
set pdk     [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set netlist [expr {[info exists ::env(POWER_NETLIST)] ? $::env(POWER_NETLIST) \
                  : "build/flow/results/sky130hd/acr/eco/6_final.v"}]
set cells   $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set srams   {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

proc fail {reason} {
    puts "POWER CONE FAIL: $reason"
    exit 1
}

# ----------------------------------------------------------------------------
# Reference from the RTL
# ----------------------------------------------------------------------------

# The unpacked operand arrays stay plain vectors, so that a_y_i[1] is bits
# 15:8 of a_y_i, as in the netlist's flop names.
if {[catch {
    read_liberty -lib $cells
    read_slang --top acr_correlator --no-implicit-memories -Irtl \
        rtl/acr_pkg.sv rtl/acr_clock_gate.sv rtl/acr_correlator.sv
    hierarchy -top acr_correlator
    yosys proc
    flatten
    opt_clean

    select -set power w:b_power {%ci1:+[Q]} w:b_power %d
    select -assert-count 1 @power
    select -set cone @power {%ci1:+[D]} @power %d %cie*
    delete c:* @cone @power %u %d
    delete -port w:*
    expose -evert-dff @power

    add -input yi 8
    add -input yq 8
    add -output p 16
    connect -set a_y_i\[15:8\] yi
    connect -set a_y_q\[15:8\] yq
    connect -set p b_power.d
    delete -port w:* w:yi w:yq %u w:p %u %d
    opt_clean -purge
    check -assert
    yosys rename -top power_reference
    design -save reference
} message]} {
    fail "no reference from rtl/acr_correlator.sv: $message"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if {![file readable $netlist]} {
    fail "cannot read netlist $netlist"
}

design -reset
if {[catch {
    read_liberty -ignore_miss_func $cells
    foreach sram $srams {
        read_liberty -lib $pdk/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
    }
    read_verilog $netlist
    hierarchy -top acr
    flatten
    delete t:\$scopeinfo
    select -set power w:u_lane?*?.u_correlator/b_power?*?\$_DFF_P_.D
    setattr -set keep 1 @power
    delete c:* @power %cie* %d
    opt_clean
    design -save netlist
} message]} {
    fail "cannot load netlist $netlist: $message"
}

# ----------------------------------------------------------------------------
# Cone of each lane
# ----------------------------------------------------------------------------

# The cone runs from the D pins of the b_power flops back through
# combinational cells only, so it ends on the internal state of flops. Any
# state other than the sixteen operand bits is left undriven and fails the
# check that follows.
foreach lane $lanes {
    set start [clock milliseconds]
    set prefix "u_lane\[$lane\].u_correlator"
    design -load netlist

    if {[catch {
        select -set power w:u_lane?${lane}?.u_correlator/b_power?*?\$_DFF_P_.D
        select -assert-count 16 @power
        select -set cone @power %cie*
        delete c:* @cone %d
        delete -port w:*

        add -input yi 8
        add -input yq 8
        add -output p 16
        for {set bit 0} {$bit < 8} {incr bit} {
            set index [expr {$bit + 8}]
            connect -set "$prefix/a_y_i\[$index\]\$_DFF_P_.IQ" "yi\[$bit\]"
            connect -set "$prefix/a_y_q\[$index\]\$_DFF_P_.IQ" "yq\[$bit\]"
        }
        for {set bit 0} {$bit < 16} {incr bit} {
            connect -set "p\[$bit\]" "$prefix/b_power\[$bit\]\$_DFF_P_.D"
        }
        opt_clean -purge
        check -assert
        yosys rename -top power_cone
        regexp {\d+} [tee -q -s result.string select -count power_cone/c:*] cone_cells
    } message]} {
        fail "lane $lane cone does not run from a_y_i\[15:8\], a_y_q\[15:8\] to b_power: $message"
    }

    if {[catch {
        design -copy-from reference -as power_reference power_reference
        miter -equiv -flatten -make_assert power_reference power_cone power_miter
        hierarchy -top power_miter
        set proof [tee -q -s result.string sat -prove-asserts -show-inputs power_miter]
    } message]} {
        fail "lane $lane proof did not run: $message"
    }
    if {![string match "*SAT proof finished - no model found: SUCCESS!*" $proof]} {
        fail "lane $lane cone differs from the RTL, sat found a counterexample"
    }

    puts [format "lane %d  power cone equals the RTL  %d cells  %.1f s" \
              $lane $cone_cells [expr {([clock milliseconds] - $start) / 1000.0}]]
}

puts "POWER CONE PASS"
