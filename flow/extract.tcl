# ===========================================================================
# extract.tcl   Parasitics of a routed database, in a session of its own
# ===========================================================================

# extract_parasitics drops the router's patches from the database that it
# reads, so the stage that keeps the database never runs it itself.
source flow/common.tcl

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
