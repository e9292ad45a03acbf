write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
