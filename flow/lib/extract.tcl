# ============================================================================
# extract.tcl : parasitic extraction of a stage in a session of its own
# ============================================================================

# The extraction leaves the routed wires without the detailed router's
# patches, so a session that keeps wires for a later detailed route must
# not extract them itself.
read_db $::env(STAGE_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
