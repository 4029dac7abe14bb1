# ============================================================================
# eco_vt_extract.tcl  Extraction of the routed database for the VT stage
# ============================================================================

# OpenRCX rewrites the wires that it extracts (twelve M2 shapes went
# missing from the GDS when the same session wrote the database), so it
# runs in a session of its own that writes only the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_ecc_log_routed.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_ecc_log_vt.spef
