# ---------------------------------------------------------------------------
# place.tcl    Tile placement, scan stitch and repair
# ---------------------------------------------------------------------------

source flow/common/read.tcl
run_hook place
set_routing_layers -signal M2-M5 -clock M4-M5

# First placement, for the spares and the scan order
set density 0.80
global_placement -density $density

# Spare clusters every 12 um
set spare_pitch 12.0
set spare_clear {}
source flow/common/spares.tcl
source flow/common/scan_stitch.tcl

# Timing-driven placement with the chains in
global_placement -density $density -timing_driven -incremental
estimate_parasitics -placement

# Port buffers
# Every port that switches gets a buffer of its own, so the core sees one
# cell's pin and not the port registers. Both directions are named, so
# ports with constrained delays and drivers are buffered too.
buffer_ports -inputs -outputs

# Electrical repair
# scan_en is constant by case analysis in mode func, so its net gets a buffer
# tree only with -case_ports.
repair_design -case_ports
detailed_placement

# Setup repair on ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 5 -format full > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set slvt  0
set spares 0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

set summary [open $reports/place_summary.txt w]
puts $summary [format "wns_ps      %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps      %.1f" [sta::total_negative_slack -max]]
puts $summary [format "cells       %d" $cells]
puts $summary [format "spare_cells %d" $spares]
puts $summary [format "slvt_cells  %d" $slvt]
puts $summary [format "slvt_share  %.3f" [expr {double($slvt) / $cells}]]
puts $summary [format "area_um2    %.1f" $area]
close $summary

source flow/common/save.tcl
