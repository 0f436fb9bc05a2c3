# DATABASE
write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
