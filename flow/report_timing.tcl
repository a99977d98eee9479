# ============================================================================
# report_timing.tcl : placed setup slack of one mode
# ============================================================================

read_db $::env(REPORT_ODB)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Setup binds at the slow corner, so the worst over the corners is its own.
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3
