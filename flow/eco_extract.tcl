# parasitics of the routed block for the ECO
# extract_parasitics re-encodes the wires it reads and can leave shorts behind,
# so it runs in a session of its own that writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(REFINER_FLOW)/layer_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF_NAME).spef
