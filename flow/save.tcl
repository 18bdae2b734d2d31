# Stage database, and a DEF for tools that cannot read it
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
