# EXTRACTION
# The kit has one set of rules, so one extraction serves every corner.
read_db $::env(VIEWS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
