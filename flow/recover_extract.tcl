# a swap moves no wire, so the closed database's parasitics serve every round.
# This session writes no database, since extract_parasitics re-encodes the routed wires.
read_db $::env(RECOVER_WORK)/recover.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RECOVER_WORK)/recover.spef
