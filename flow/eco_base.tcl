# Base layout of the metal-only ECO, as a DEF written from the released database

source flow/settings.tcl
read_db $::env(BASE_ODB)
write_def $::env(BASE_DEF)
