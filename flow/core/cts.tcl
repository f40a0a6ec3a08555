# ---------------------------------------------------------------------------
# cts.tcl    Core clock tree and repair at both corners
# ---------------------------------------------------------------------------

source flow/common/read.tcl
run_hook cts
set_routing_layers -signal M2-M7 -clock M4-M7

set block   [ord::get_db_block]
set reports $::env(REPORTS)

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------
# The tree builder would put the SRAMs on the macro tree with the tiles and
# clock them well ahead of the registers that use their data. Their clock
# pins are taken off before the tree is built and hung on register leaves
# after, so they arrive with the registers around them.

set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "SRAM [$inst getName] has no clock"
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    error "SRAM [$inst getName] is clocked by [$net getName], not by a clock port"
  }
  lappend sram_clocks [list $pin [$port getName]]
  $pin disconnect
}
puts "clock tree: [llength $sram_clocks] SRAM clock pins set aside"

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The platform's clock wire value (51 ohm/um) is nearly three times what M5
# gives, and the tree runs on M4 to M7, so estimates take M5 values. The
# tiles' models carry their internal tree delay, which the builder counts at
# their clock pins, so the core's registers are balanced to the tile
# registers rather than to the tile pins.

set_wire_rc -clock -layer M5
estimate_parasitics -placement

set clock_buffer BUFx12_ASAP7_75t_L
set skew_limit   60
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] -max_skew $skew_limit

# ---------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ---------------------------------------------------------------------------
# Each SRAM gets a buffer of its own at its clock pin, fed from the same net
# as the leaf driver nearest that pin. The SRAM then arrives with the leaf's
# registers, and its large pin adds no load to the leaf. Beside the leaf
# driver instead, the buffer drove the whole way to the pin, and the SRAMs
# came up to 90 ps after the registers that take their read data. A leaf
# net is a clock net that reaches scan flip-flops of the SRAM's clock.

set clock_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    dict set clock_of [get_full_name $cell] [get_name $clock]
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set clock {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $clock_of [$inst getName]]} {
      set clock [dict get $clock_of [$inst getName]]
    }
  }
  if {$driver ne "" && $clock ne "" && ![[$driver getMaster] isBlock]} {
    lappend leaves [list $net $driver $clock]
  }
}

set sram_count 0
foreach item $sram_clocks {
  lassign $item pin sram_clock
  lassign [$pin getAvgXY] found px py
  set best {}
  foreach leaf $leaves {
    lassign $leaf net driver clock
    if {$clock ne $sram_clock} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $driver]
    }
  }
  if {$best eq ""} {
    error "no $sram_clock register leaf for an SRAM"
  }
  lassign $best distance net driver

  set sram [[$pin getInst] getName]
  set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_sram_[incr sram_count]"]
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  set sram_net [odb::dbNet_create $block "clknet_sram_$sram_count"]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  puts "clock tree: $sram from the net of [$driver getName]"
}
detailed_placement

# ---------------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------------
# Port budgets follow the tree: once it is built, the constraints measure
# the mean register arrival and reference every port delay to it.

set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The clock wire value above stands for the tree builder only. The tool
# settings are read again, so estimates follow the extraction rules.
run_hook read

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Setup is judged at the slow corner, hold at both. SRAM inputs read hold
# from a typical view with a wider derate, which the margin covers too.

set hold_margin 10
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Decap in the free sites, before routing. The route and postroute stages
# add hold and repair cells, so 30% of each gap stays free for them.
set decap_reserve 0.30
source flow/common/decap.tcl

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -include_internal_latency > $reports/cts_skew.rpt
report_clock_latency -include_internal_latency > $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

set summary [open $reports/cts_summary.txt w]
foreach corner [list $::env(CORNER) ff] {
  puts $summary [format "%-3s wns_ps   %7.1f" $corner [sta::worst_slack -scene $corner -max]]
  puts $summary [format "%-3s tns_ps   %7.1f" $corner [sta::total_negative_slack -scene $corner -max]]
  puts $summary [format "%-3s hold_ps  %7.1f" $corner [sta::worst_slack -scene $corner -min]]
}
close $summary

source flow/common/save.tcl
