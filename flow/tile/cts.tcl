# ---------------------------------------------------------------------------
# cts.tcl    Tile clock tree and repair at both corners
# ---------------------------------------------------------------------------

source flow/common/read.tcl
run_hook cts
set_routing_layers -signal M2-M5 -clock M4-M5

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The platform's clock wire value (51 ohm/um) is nearly three times what M5
# gives, and the tree is routed on M4 and M5, so estimates take M5 values.
# A tree of strong LVT buffers keeps insertion near the 180 ps share of the
# core's budget.

set_wire_rc -clock -layer M5
estimate_parasitics -placement

set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] -max_skew 15

# Port budgets follow the tree: once it is built, the constraints measure
# the mean register arrival and reference every port delay to it
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Setup is judged at the slow corner, hold at both. The hold margin covers
# the few picoseconds that flat timing at the core reads worse than here.

set hold_margin 10
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Decap in the free sites, before routing. The tile has no postroute stage,
# and its route stage adds few cells, so a tenth of each gap stays free.
set decap_reserve 0.10
source flow/common/decap.tcl

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(REPORTS)
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

source flow/common/save.tcl
