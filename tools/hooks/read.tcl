# ---------------------------------------------------------------------------
# read.tcl    laypnr settings once design and constraints are read
# ---------------------------------------------------------------------------

# Wire estimates that foretell extraction
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Timing, repair and reports aim at the sign-off reading
set_signoff_aim
