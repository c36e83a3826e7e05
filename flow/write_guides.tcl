source flow/setup.tcl
file mkdir [file dirname $::env(OUT_DB)]
write_guides $::env(OUT_DB)
