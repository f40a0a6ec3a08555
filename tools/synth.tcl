# ---------------------------------------------------------------------------
# synth.tcl    Synthesis of one level to ASAP7 cells
# ---------------------------------------------------------------------------

set design  $::env(DESIGN)
set reports $::env(REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# Libraries
read_liberty -dont_use $::env(DONT_USE) {*}$::env(LIB_FILES)
read_lef $::env(TECH_LEF) {*}$::env(LEF_FILES)
source $::env(PLATFORM_DIR)/setRC.tcl

# Registers stay as written, so the sign-off register check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Sources
set options {}
foreach module $::env(BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl -top $design {*}$options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build, with inner stages on request
set stages {}
if {[info exists ::env(STAGES_DIR)]} {
  set stages [list -stages $::env(STAGES_DIR)]
}
synthesize -effort high {*}$stages

# Reports and netlist
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 5 > $reports/synth_checks.txt
write_netlist $::env(OUTPUT)
