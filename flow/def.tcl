read_db $::env(LAYOUT_DB)
write_def $::env(DEF_OUT)
