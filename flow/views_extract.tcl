read_db $::env(LAYOUT_DB)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(SPEF_OUT)
