# ============================================================================
# pdn.tcl : block power grid and SRAM connections
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# met1 rails, met4 straps north-south over the logic, and the chip grid's met5
# straps east-west across the whole block. The met5 straps reach the die edge
# and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(MET4_STRAP_WIDTH) -pitch $::env(MET4_STRAP_PITCH) \
    -offset [expr {$::env(MET4_STRAP_PITCH) / 2}]
add_pdn_stripe -grid core -layer met5 -width $::env(MET5_STRAP_WIDTH) -pitch $::env(MET5_STRAP_PITCH) \
    -offset [expr {$::env(MET5_STRAP_PITCH) / 4}] -extend_to_boundary

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# Each SRAM's met4 ring is walled in by its met4 obstructions, so it is
# reached only by vias from the met5 straps that cross it.
set srams {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "BLOCK" && [string match sky130_sram_* [$master getName]]} {
            lappend srams [$master getName]
        }
    }
}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $srams -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}
