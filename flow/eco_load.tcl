# ============================================================================
# eco_load.tcl : views, database and constraints for the ECO stage's steps
# ============================================================================

# Each step of the ECO stage runs in a process of its own and sources this
# file with eco_db set to the database it starts from.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $eco_db

# The stage reads the views itself, so it keeps the kit's list of cells not
# to use. Without it the repair took sky130_fd_sc_hd__probe_p_8, whose output
# lies on met5 alone, and global routing stopped on that pin (GRT-0029).
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE_FLOW)
set_propagated_clock [all_clocks]
