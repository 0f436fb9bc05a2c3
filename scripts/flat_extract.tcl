read_db $::env(DB_IN)

# The same model as sign-off takes for this corner: maximum at the slow
# corner, minimum at the fast one.
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_OUT)
