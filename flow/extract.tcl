# Parasitics of a routed database, in a session that writes no database
read_db $::env(SGM_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SGM_SPEF_OUT)
