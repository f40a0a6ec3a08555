# ---------------------------------------------------------------------------
# read.tcl    laypnr settings once design and constraints are read
# ---------------------------------------------------------------------------

# Wire estimates that foretell extraction
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Sign-off times by the libraries' tables on extracted wires, with derates
# and no crosstalk factor. The default aim adds a late share of 1.04 and a
# coupling factor, which read the routed core 100 ps slower than sign-off,
# so timing, repair and reports take the tables alone.
set_signoff_aim -placed

# Sign-off times each input of a gate on its own. Timed as switching
# together, two inputs that carry one signal gave an AO32x2 an early delay
# of 28 ps where sign-off reads 45 ps, which put the register port's hold
# arcs in the views 17 ps off the routed core's timing.
set_joint_inputs 0
