# ---------------------------------------------------------------------------
# place.tcl    Core placement, scan stitch and repair
# ---------------------------------------------------------------------------

source flow/common/read.tcl
run_hook place
set_routing_layers -signal M2-M7 -clock M4-M7

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
# The channels and the hub hold about 20,000 um2 of rows for 10,000 um2 of
# top cells, and the south strip 7,000 um2 more. A target density of 0.75
# keeps the hub logic and the feeders near their SRAM pins: 0.6 spread them
# along the channels and cost 70 ps, 0.88 gained nothing further.

set density 0.75

# First placement, for the spares and the scan order
global_placement -density $density

# The top's mix drives across the top in one cycle: x2 gates, x3
# inverters, two BUFx2 and a BUFx4 in each cluster
set spare_mix {
  nand2  NAND2x2_ASAP7_75t_R  2
  nor2   NOR2x2_ASAP7_75t_R   2
  inv    INVx3_ASAP7_75t_R    2
  buf    BUFx2_ASAP7_75t_R    2
  bufx4  BUFx4_ASAP7_75t_R    1
  aoi21  AOI21x1_ASAP7_75t_R  1
  oai21  OAI21x1_ASAP7_75t_R  1
  xor2   XOR2x1_ASAP7_75t_R   1
  ao22   AO22x2_ASAP7_75t_R   1
  sdff   SDFHx1_ASAP7_75t_R   2
}

# Spare clusters every 22 um, clear of the link register regions by a
# micron, so the links' designed placement stays as it was
set spare_pitch 22.0
set spare_clear {}
foreach region [[ord::get_db_block] getRegions] {
  if {![string match link_* [$region getName]]} {
    continue
  }
  foreach box [$region getBoundaries] {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lappend spare_clear [list [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box yMin] / double($dbu) - 1.0}] \
                              [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMax] / double($dbu) + 1.0}]]
  }
}
source flow/common/spares.tcl
source flow/core/scan_stitch.tcl

# The lockup latch is new, so its exceptions are read again
read_sdc $::env(SDC_FILE)

# Every input that reaches logic other than a buffer gets a port buffer.
# Synthesis leaves the reset pins straight on their synchronizers' first
# stages, which sign-off counts as an unbuffered port. The buffers are kept
# from later repairs, which otherwise took out those on the reset pins and
# on scan_in[15]. Their names carry no port name, whose brackets would keep
# the extracted wires from matching the netlist.
set port_buffer BUFx2_ASAP7_75t_L
foreach port [all_inputs -no_clocks] {
  set net [[[ord::get_db_block] findBTerm [get_name $port]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_buffered
      break
    }
  }
}
set_dont_touch [get_cells port_buffer*]

# The register port's handshake synchronizers stay single: no repair may
# clone, resize or remove their flip-flops. A copy of the request level must
# be a register behind u_req_sync, never a second sample of the level.
set_dont_touch [get_cells {u_regport_core.u_req_sync.* u_regport_cfg.u_ack_sync.* u_regport_cfg.u_busy_sync.*}]

# Designed delay on every link input, in front of its register. The input
# side's shortest share at FF, with the hold repair's margin and the derates
# of the capture clock, needs about 120 ps more than the pin, port buffer
# and register give. Small SLVT buffers, whose rising and falling delays are
# alike, cost about twice that at SS. Nine of them left the rest to the hold
# repair's RVT buffers, which cost 2.4 times and took the setup share.
set link_delay_cell   BUFx2_ASAP7_75t_SL
set link_delay_stages 14
set link_delay_pins {}
foreach port [get_ports -filter "direction == input" mesh_*] {
  foreach pin [get_fanout -from $port -endpoints_only] {
    lappend link_delay_pins [get_full_name $pin]
  }
}
foreach pin $link_delay_pins {
  for {set stage 0} {$stage < $link_delay_stages} {incr stage} {
    insert_buffer -buffer_cell $link_delay_cell -load_pins [get_pins $pin] -buffer_name link_delay -net_name link_delayed
  }
}
set_dont_touch [get_cells link_delay*]
puts "link inputs: [llength $link_delay_pins] registers behind $link_delay_stages delay cells each"

# Timing-driven placement with the chains in
global_placement -density $density -timing_driven -incremental
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# scan_en is held by case analysis in mode func but still needs its buffer tree
repair_design -case_ports
detailed_placement

# Setup on ideal clocks; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

# improve_placement moves tie cells toward their loads without regard to
# the held spare clusters, so the rows are legalized once more.
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full > $reports/place_hold.rpt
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
  if {[$master isBlock] || [string match TAPCELL* $name]} {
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
