# ---------------------------------------------------------------------------
# save.tcl    Database and DEF at the end of a stage
# ---------------------------------------------------------------------------

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
