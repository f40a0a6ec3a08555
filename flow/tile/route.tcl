# ---------------------------------------------------------------------------
# route.tcl    Tile global and detailed routing
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common/read.tcl
run_hook route
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# The tile keeps M6 and above free for the core's wires
set_routing_layers -signal M2-M5 -clock M4-M5
set reports $::env(REPORTS)

# ---------------------------------------------------------------------------
# Global route and repair on its wires
# ---------------------------------------------------------------------------

global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/route_global.rpt
report_worst_slack -min -digits 1 >> $reports/route_global.rpt

set hold_margin 10
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
check_placement

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antenna.rpt

# The database is written before extraction, which drops the router's patches
source flow/common/save.tcl

# ---------------------------------------------------------------------------
# Reports on extracted wires
# ---------------------------------------------------------------------------

# Extraction reaches the timer only through a SPEF file. Port delays follow
# the mean register arrival, so the constraints are read on these wires, and
# the wires once more after the loads that the constraints set.
set spef [file rootname $::env(OUTPUT_DB)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef

report_clock_skew > $reports/route_skew.rpt
report_clock_latency > $reports/route_latency.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt

set summary [open $reports/route_summary.txt w]
foreach corner [list $::env(CORNER) ff] {
  puts $summary [format "%-3s wns_ps   %7.1f" $corner [sta::worst_slack -scene $corner -max]]
  puts $summary [format "%-3s tns_ps   %7.1f" $corner [sta::total_negative_slack -scene $corner -max]]
  puts $summary [format "%-3s hold_ps  %7.1f" $corner [sta::worst_slack -scene $corner -min]]
}
close $summary
