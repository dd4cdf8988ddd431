# Parasitic extraction of a stage database

read_db $::env(LEVEL_DIR)/$::env(EXTRACT_INPUT)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LEVEL_DIR)/$::env(EXTRACT_SPEF)
