# ---------------------------------------------------------------------------
# check_timing.tcl    Plain timing of a placed DEF, one mode
# ---------------------------------------------------------------------------
# Reads the layout as DEF in OpenROAD, so the router's own timing can be
# compared with a reading that takes no sign-off factors.

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(INPUT_DEF)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT)
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -format end >> $report
report_checks -path_delay min -group_path_count 3 -format end >> $report
check_setup -verbose >> $report
