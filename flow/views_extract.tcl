read_db $::env(VIEWS_DB)

# EXTRACTION
# adjust_rc scales by its factor over the factor of its previous call in the session, so each
# corner is extracted in a session of its own.
set factor $::env(VIEWS_CAPACITANCE_FACTOR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor $factor -gndc_factor $factor
write_spef $::env(VIEWS_OUTPUT)
