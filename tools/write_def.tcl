# The layout tool's databases are not readable by OpenROAD itself, so each stage is also kept as DEF.
read_db $::env(DATABASE)
write_def $::env(DEF)
