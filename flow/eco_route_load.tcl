source flow/libraries.tcl
read_def $::env(SPLICED_DEF)
global_connect
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
