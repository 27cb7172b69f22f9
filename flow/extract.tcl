# Parasitics of the routed layout, for the repairs after routing

read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES) {*}$::env(EXTRACT_OPTIONS)
write_spef $::env(EXTRACT_SPEF)
