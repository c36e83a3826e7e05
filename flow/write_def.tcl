read_db $::env(IN_DB)
write_def [file rootname $::env(IN_DB)].def
