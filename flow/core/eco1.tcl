# ---------------------------------------------------------------------------
# eco1.tcl    Register port change on the released core
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common/read.tcl
run_hook eco
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(REPORTS)
set block   [ord::get_db_block]

proc slack_summary {file corners} {
  set summary [open $file w]
  foreach corner $corners {
    puts $summary [format "%-3s wns_ps   %7.1f" $corner [sta::worst_slack -scene $corner -max]]
    puts $summary [format "%-3s tns_ps   %7.1f" $corner [sta::total_negative_slack -scene $corner -max]]
    puts $summary [format "%-3s hold_ps  %7.1f" $corner [sta::worst_slack -scene $corner -min]]
  }
  close $summary
}

proc eco_fail {message} {
  puts "eco1: FAIL: $message"
  exit 1
}

# Parasitics of the released layout, one file a corner
read_spef -corner $::env(CORNER) $::env(SPEF_SLOW)
read_spef -corner ff $::env(SPEF_FAST)
slack_summary $reports/eco1_before.txt [list $::env(CORNER) ff]

# Master and place of every cell before the change
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------

# A register of the RTL keeps its name, with the cell type of synthesis after
# it. The database escapes the brackets of a bit index.
proc register_cell {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    eco_fail "register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    eco_fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  eco_fail "net [$net getName] has no driving cell"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

# Nets of one signal: the root and every net behind buffers and inverters,
# each with its polarity (0 the root's, 1 inverted)
proc signal_tree {root} {
  set tree [list $root 0]
  set queue [list $root 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net polarity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUFx} $master]} {
        set next $polarity
      } elseif {[regexp {^INVx} $master]} {
        set next [expr {1 - $polarity}]
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree [$output getNet] $next
          lappend queue [$output getNet] $next
        }
      }
    }
  }
  return $tree
}

# The net of a signal tree with the asked polarity whose driver lies
# nearest to a cell, so that a new load joins the tree close by
proc nearest_net {root polarity inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach {net net_polarity} [signal_tree $root] {
    if {$net_polarity != $polarity} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set new_cells {}
proc new_cell {name master_name near} {
  global block new_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# ---------------------------------------------------------------------------
# Cells of the change
# ---------------------------------------------------------------------------

set meta       [register_cell u_regport_core.u_req_sync.meta]
set sync       [register_cell u_regport_core.u_req_sync.q]
set state1     [register_cell u_regport_core.state\[1\]]
set state2     [register_cell u_regport_core.state\[2\]]
set settled    [register_cell u_core_reset.settled]
set held_flops [list \
  [register_cell u_regport_core.state\[0\]] $state2 \
  [register_cell u_regport_core.core_ack] [register_cell u_regport_core.core_busy]]

# The flip-flops have only QN. The synchronized reset is the QN of the
# second reset stage, and the request level the inverse of the second
# synchronizer stage's QN.
set reset_root   [pin_net $settled QN]
set reset_tree   [signal_tree $reset_root]
set removed      {}

# ---------------------------------------------------------------------------
# Request synchronizer without reset
# ---------------------------------------------------------------------------

# First stage: its D gate ANDs the request level with the inverted reset.
# The stage takes the request level straight from the gate's other input.
set gate [driver_of [pin_net $meta D]]
set request_net ""
foreach {pin net} [input_nets $gate] {
  if {[dict exists $reset_tree $net] && [dict get $reset_tree $net] == 1} {
    continue
  }
  set request_net $net
}
if {![string match AND2x* [[$gate getMaster] getName]] || $request_net eq ""} {
  eco_fail "first synchronizer stage: [$gate getName] is not an AND of the request and the inverted reset"
}
set gate_output [pin_net $meta D]
[$meta findITerm D] disconnect
connect $meta D $request_net
if {[llength [$gate_output getITerms]] == 1} {
  lappend removed [$gate getName]
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gate_output
}

# Second stage: its D gate is a NOR of the first stage's QN and the reset,
# which an inverter of that QN replaces
set gate [driver_of [pin_net $sync D]]
set meta_qn [pin_net $meta QN]
set other ""
foreach {pin net} [input_nets $gate] {
  if {$net ne $meta_qn} {
    set other $net
  }
}
if {![string match NOR2x* [[$gate getMaster] getName]]
    || ![dict exists $reset_tree $other] || [dict get $reset_tree $other] != 0} {
  eco_fail "second synchronizer stage: [$gate getName] is not a NOR of the first stage and the reset"
}
set gate_output [pin_net $sync D]
lappend removed [$gate getName]
odb::dbInst_destroy $gate
set inverter [new_cell eco1_request_sync_inv INVx1_ASAP7_75t_R $sync]
connect $inverter A $meta_qn
connect $inverter Y $gate_output

# ---------------------------------------------------------------------------
# Taken request held through the reset
# ---------------------------------------------------------------------------
# A request in DISPATCH, MEMORY, CLEAR or ACK (codes 2 to 5, where exactly
# one of state[1] and state[2] is set) is taken. Under reset the state goes
# to ACK (5) and acknowledge and busy stay set while the request level is
# high. Every one of these registers reads 0 under reset before the change,
# so its new D is the old one ORed with the hold term.

set anchor  [lindex $held_flops 3]
set reset_net [nearest_net $reset_root 0 $anchor]
set request_level [nearest_net [pin_net $sync QN] 1 $anchor]
if {$request_level eq ""} {
  set request_level [new_net eco1_request_level]
  set inverter [new_cell eco1_request_level_inv INVx1_ASAP7_75t_R $anchor]
  connect $inverter A [pin_net $sync QN]
  connect $inverter Y $request_level
}

set taken_state [new_net eco1_taken_state]
set gate [new_cell eco1_taken_state_xor XOR2x1_ASAP7_75t_R $anchor]
connect $gate A [pin_net $state1 QN]
connect $gate B [pin_net $state2 QN]
connect $gate Y $taken_state

set hold [new_net eco1_taken_hold]
set gate [new_cell eco1_taken_hold_and AND3x1_ASAP7_75t_R $anchor]
connect $gate A $reset_net
connect $gate B $request_level
connect $gate C $taken_state
connect $gate Y $hold

foreach flop $held_flops {
  set register [lindex [split [string map {\\ {}} [$flop getName]] \$] 0]
  set label [string map {u_regport_core. "" [ "" ] ""} $register]
  set old [pin_net $flop D]
  set next [new_net eco1_${label}_next]
  set gate [new_cell eco1_${label}_hold_or OR2x2_ASAP7_75t_R $flop]
  [$flop findITerm D] disconnect
  connect $gate A $old
  connect $gate B $hold
  connect $gate Y $next
  connect $flop D $next
}

# Buffers and inverters left without a load
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output ne "NULL" && $output ne "" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set swept 1
    }
  }
}

set summary [open $reports/eco1_change.txt w]
puts $summary "cells added by the change:   [llength $new_cells]"
foreach inst $new_cells {
  puts $summary "  [$inst getName] [[$inst getMaster] getName]"
}
puts $summary "cells removed by the change: [llength $removed]"
foreach name $removed {
  puts $summary "  $name"
}
close $summary

# ---------------------------------------------------------------------------
# Placement, repair and routing of what changed
# ---------------------------------------------------------------------------

# The released layout met every limit, so only the paths through the change
# are repaired. A design-wide repair_design reads slew misses of its own on
# nets that sign-off passed and rebuilt 140 of them, so it is left out. Hold
# is repaired just under 0, which keeps the repair from padding endpoints
# that already pass.
remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin -0.1

# Only new and resized cells may move: the rest are locked while the rows
# are legalized, and set free again after
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start $name]
      && [dict get $start $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new, resized or moved cell are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]
      && [dict get $start $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {pin_inst pin} [list $meta D $sync D] {
  set net [pin_net $pin_inst $pin]
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco1: [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $reports/eco1_antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  check_antennas -report_file $reports/eco1_antenna.rpt
}

# ---------------------------------------------------------------------------
# Fill, save and reports on extracted wires
# ---------------------------------------------------------------------------

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

source flow/common/save.tcl
write_verilog -remove_cells {FILLER* TAPCELL*} [file rootname $::env(OUTPUT_DB)].v

set spef [file rootname $::env(OUTPUT_DB)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/eco1_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/eco1_hold.rpt
report_checks -through [get_pins eco1_*/Y] -path_delay min_max -format full_clock_expanded > $reports/eco1_change_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco1_electrical.rpt
slack_summary $reports/route_summary.txt [list $::env(CORNER) ff]
