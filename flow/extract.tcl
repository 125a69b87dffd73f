read_db $::env(STAGE_INPUT)

# PARASITICS AT ONE SIGN-OFF CORNER
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and by 0.88 at the fast
# one, and so do the repair stage and the reports. adjust_rc scales by its factor over that of
# its previous call in the session, which left r07's fast file at 0.79 of nominal, so each corner
# is extracted in a session of its own.
set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $::env(EXTRACT_CORNER)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor $factor -gndc_factor $factor
write_spef $::env(STAGE_OUTPUT)
