# ============================================================================
# eco_extract.tcl : parasitics of the routed database for the ECO stage
# ============================================================================

# The routed database comes in by ECO_ODB. The SPEF of each corner goes to
# the results folder, and the database is not written: extraction reorders
# every net's wire in the database (ITerm and BTerm references, extended
# points in the middle of a path), and a detailed router in the same process
# then stopped on 160 of those wires (DRT-1010, run eco-3). The repair step
# therefore reads the database as routing left it, together with this SPEF.
set eco_db $::env(ECO_ODB)
source $::env(FLOW_DIR)/eco_load.tcl

# The kit's extraction rules for maximum RC at the slow corner and minimum RC
# at the fast one
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(RESULTS_DIR)/eco_$corner.spef
}
