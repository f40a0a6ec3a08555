# ---------------------------------------------------------------------------
# eco.tcl    Timing repair round on the finished tile
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common/read.tcl
run_hook eco
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M5 -clock M4-M5
set reports $::env(REPORTS)
set block [ord::get_db_block]

# Parasitics as sign-off extracted them, one file a corner
read_spef -corner $::env(CORNER) $::env(SPEF_SLOW)
read_spef -corner ff $::env(SPEF_FAST)

set before [open $reports/eco_before.rpt w]
foreach corner [list $::env(CORNER) ff] {
  puts $before [format "%-3s wns_ps %7.1f  tns_ps %8.1f  hold_ps %7.1f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min]]
}
close $before
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_before.rpt

# ---------------------------------------------------------------------------
# Repair on the signed-off wires
# ---------------------------------------------------------------------------

# Each cell's master and place before the round, to find what it touched
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# The wires are sign-off's own here, so hold is repaired without the margin
# of the earlier stages: only real misses get cells
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0

# Only new and resized cells may move: the rest are locked while the rows
# are legalized, and set free again after
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
  if {[dict exists $placed $name]
      && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt

# ---------------------------------------------------------------------------
# Fill and save
# ---------------------------------------------------------------------------

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

source flow/common/save.tcl
write_verilog -remove_cells {FILLER* TAPCELL*} [file rootname $::env(OUTPUT_DB)].v
