# ---------------------------------------------------------------------------
# clock_tree.tcl    Clock trees and the tick and rst_n pipelines
# ---------------------------------------------------------------------------
# Sourced by floorplan.tcl once the array pins are placed. The cells are
# placed by cell_rows.tcl.

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set rise_master   [[ord::get_db] findMaster DFFHQx4_ASAP7_75t_R]
set fall_master   [[ord::get_db] findMaster DFFLQx4_ASAP7_75t_R]
set channel_span  [expr {[info exists ::env(ARRAY_CHANNEL_SPAN)] ? $::env(ARRAY_CHANNEL_SPAN) : 150.0}]
set margin_span   [expr {[info exists ::env(ARRAY_MARGIN_SPAN)] ? $::env(ARRAY_MARGIN_SPAN) : 155.0}]
set tree_master   $buffer_master
set tree_type     CLOCK
set array_cells   {}
set cell_count    0
set cell_outputs  {}

# ---------------------------------------------------------------------------
# Cells and nets
# ---------------------------------------------------------------------------
# The nets of the clock trees and of the pipelines are typed CLOCK, so the
# router keeps them all on the clock's layers and a pipeline's wires track
# the clock beside them. place is west, east or channel_ROW.

proc array_cell {master prefix x y place {type CLOCK}} {
  set name ${prefix}_$::cell_count
  incr ::cell_count
  set inst [odb::dbInst_create $::block $master $name]
  set net  [odb::dbNet_create $::block ${name}_out]
  $net setSigType $type
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $net
    }
  }
  dict set ::cell_outputs $name $net
  lappend ::array_cells [list $inst $x $y $place]
  return $inst
}

proc feed {driver iterm} {
  $iterm connect [dict get $::cell_outputs [$driver getName]]
}

# Repeaters on a straight run from a driver at from to a point at to, along
# x in a channel or along y in the margin. Returns the last driver.
proc tree_run {driver prefix axis fixed from to place} {
  set length [expr {abs($to - $from)}]
  set span   [expr {$axis eq "x" ? $::channel_span : $::margin_span}]
  set pieces [expr {max(1, int(ceil($length / $span - 1e-6)))}]
  for {set index 1} {$index < $pieces} {incr index} {
    set position [expr {$from + ($to - $from) * $index / $pieces}]
    if {$axis eq "x"} {
      set repeater [array_cell $::tree_master $prefix $position $fixed $place $::tree_type]
    } else {
      set repeater [array_cell $::tree_master $prefix $fixed $position $place $::tree_type]
    }
    feed $driver [$repeater findITerm A]
    set driver $repeater
  }
  return $driver
}

# Balanced binary tree over sinks {coordinate iterm} sorted along one axis,
# fed by a driver standing at from. Returns the node at the top.
proc tree_node {driver prefix axis fixed from sinks place} {
  if {[llength $sinks] == 1} {
    lassign [lindex $sinks 0] position iterm
    set last [tree_run $driver $prefix $axis $fixed $from $position $place]
    feed $last $iterm
    return $last
  }
  set low  [lindex $sinks 0 0]
  set high [lindex $sinks end 0]
  set centre [expr {($low + $high) / 2.0}]
  set last [tree_run $driver $prefix $axis $fixed $from $centre $place]
  if {$axis eq "x"} {
    set node [array_cell $::tree_master $prefix $centre $fixed $place $::tree_type]
  } else {
    set node [array_cell $::tree_master $prefix $fixed $centre $place $::tree_type]
  }
  feed $last [$node findITerm A]
  set half [expr {[llength $sinks] / 2}]
  tree_node $node $prefix $axis $fixed $centre [lrange $sinks 0 [expr {$half - 1}]] $place
  tree_node $node $prefix $axis $fixed $centre [lrange $sinks $half end] $place
  return $node
}

# Pins of a broadcast net on the cores of each row, sorted by x, taken off
# the net
proc row_sinks {pin} {
  set net [$::block findNet $pin]
  if {$net eq "NULL" || [$::block findBTerm $pin] eq "NULL"} {
    error "no $pin port and net in the netlist"
  }
  set result {}
  for {set row 0} {$row < $::rows} {incr row} {
    set sinks {}
    for {set col 0} {$col < $::cols} {incr col} {
      set iterm [[$::block findInst u_core_${row}_${col}] findITerm $pin]
      if {[$iterm getNet] ne $net} {
        error "u_core_${row}_${col}/$pin is not on net $pin"
      }
      set box [$iterm getBBox]
      lappend sinks [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $iterm]
    }
    dict set result $row [lsort -real -index 0 $sinks]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  return $result
}

proc port_y {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# Neighbours in different rows share their clock path only down to the
# spine node where their channels part, and the derates act on the rest.
# The buffers are SLVT for that reason: with RVT buffers the unshared path
# of rows 3 and 4 took 1.26 ns at SS and its derates more than the whole
# north-south window. The array pin stands beside the spine's top node.
#
# The margins are the only way between channels. The abstract obstructs
# M1 to M7 over the whole core and M8 and M9 between the straps, the
# 3.8 um between the straps of two abutted cores included, so no tree
# can cross a core.
#
# The spine in a margin is a balanced binary tree over the channels, and
# each channel holds a balanced binary tree over its row's pins, fed from
# an entry buffer in the margin through a run along the channel. Every run
# longer than the span gets repeaters at equal spacing, and siblings always
# get the same count. The broadcast nets take trees of the same form
# (broadcast_repeaters.tcl), with cells and spans of their own.

proc margin_tree {pin prefix side} {
  set sinks [row_sinks $pin]
  set spine_x [expr {$side eq "west" ? $::margin / 2.0 : $::die_width - $::margin / 2.0}]
  set root_y [port_y $pin]
  set root [array_cell $::tree_master ${prefix}_root $spine_x $root_y $side $::tree_type]
  [$root findITerm A] connect [$::block findNet $pin]
  set tree [dict create root $root root_y $root_y]
  set entries {}
  for {set row 0} {$row < $::rows} {incr row} {
    set centre_y [expr {[core_y $row] - $::channel / 2.0}]
    set entry [array_cell $::tree_master ${prefix}_entry_$row $spine_x $centre_y $side $::tree_type]
    dict set tree entry $row $entry
    lappend entries [list $centre_y [$entry findITerm A]]
    set top [tree_node $entry ${prefix}_channel_$row x $centre_y $spine_x [dict get $sinks $row] channel_$row]
    dict set tree top $row $top
  }
  tree_node $root ${prefix}_spine y $spine_x $root_y $entries $side
  return $tree
}

# clk has the east margin to itself. With the broadcast trees beside it in
# the west margin its insertion rose by 16 ps and its worst neighbour pair
# to 103.6 ps at SS.
set clk_side east
set margin_x [expr {$die_width - $margin / 2.0}]
set clk_tree [margin_tree clk clk $clk_side]
set clock_cells $cell_count
margin_tree cfg_clk cfg_clk west
puts "array: clock trees of $clock_cells (clk) and [expr {$cell_count - $clock_cells}] (cfg_clk) buffers,\
  spans $channel_span um in the channels and $margin_span um in the margin"

# ---------------------------------------------------------------------------
# tick and rst_n pipelines
# ---------------------------------------------------------------------------
# Each signal passes three registers on its way to every core: a source
# register beside the clock root, one register per channel beside the
# channel's entry buffer, and one per channel beside the top of the
# channel's tree. Each register takes its clock from the tree cell beside
# it, and its data runs on repeaters and tree nodes placed as the clock's
# own, so data and clock cross the array together.
#
# The source register takes the falling edge, so the long hop down the
# spine has half a period and no hold risk. The two later hops launch and
# capture on the rising edge, so the timer credits the common clock path.
# Data and clock then arrive almost together, which is too early for the
# hold arcs of the next register and of the core (241 ps at SS, 156 ps at
# FF on tick), so each of these hops starts with a chain of hold buffers.

# The chains are cut to the window that the view leaves. Each HB4xp67 adds
# about 118 ps late at SS and 38 ps early at FF. With four and an HB1xp67
# after the top register, tick keeps about 58 ps of setup slack at SS and
# 40 ps of hold slack at FF. After the entry register an HB4xp67 left the
# top register 19.5 ps short of setup at SS and 140 ps of hold at FF, so
# an HB1xp67 stands there.
set entry_delays {HB1xp67_ASAP7_75t_R}
set top_delays   {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                  HB1xp67_ASAP7_75t_R}

proc delay_chain {driver prefix masters x y place} {
  foreach name $masters {
    set cell [array_cell [[ord::get_db] findMaster $name] $prefix $x $y $place]
    feed $driver [$cell findITerm A]
    set driver $cell
  }
  return $driver
}

set root_y [dict get $clk_tree root_y]
set pipeline_count 0
foreach signal {tick rst_n} {
  set sinks [row_sinks $signal]
  set source [array_cell $fall_master ${signal}_source $margin_x $root_y $clk_side]
  [$source findITerm D] connect [$block findNet $signal]
  feed [dict get $clk_tree root] [$source findITerm CLK]

  set stages {}
  for {set row 0} {$row < $rows} {incr row} {
    set centre_y [expr {[core_y $row] - $channel / 2.0}]
    set row_sinks [dict get $sinks $row]
    set centre_x [expr {([lindex $row_sinks 0 0] + [lindex $row_sinks end 0]) / 2.0}]

    set entry [array_cell $rise_master ${signal}_entry_$row $margin_x $centre_y $clk_side]
    feed [dict get $clk_tree entry $row] [$entry findITerm CLK]
    lappend stages [list $centre_y [$entry findITerm D]]
    set last [delay_chain $entry ${signal}_delay_$row $entry_delays $margin_x $centre_y $clk_side]

    set top [array_cell $rise_master ${signal}_top_$row $centre_x $centre_y channel_$row]
    feed [dict get $clk_tree top $row] [$top findITerm CLK]
    set last [tree_run $last ${signal}_channel_$row x $centre_y $margin_x $centre_x channel_$row]
    feed $last [$top findITerm D]

    # The chain after the top register ends in a tree buffer, which stands
    # for the top node of the clock's channel tree
    set last [delay_chain $top ${signal}_delay_$row $top_delays $centre_x $centre_y channel_$row]
    set node [array_cell $buffer_master ${signal}_channel_$row $centre_x $centre_y channel_$row]
    feed $last [$node findITerm A]
    set half [expr {[llength $row_sinks] / 2}]
    if {[llength $row_sinks] == 1} {
      tree_node $node ${signal}_channel_$row x $centre_y $centre_x $row_sinks channel_$row
    } else {
      tree_node $node ${signal}_channel_$row x $centre_y $centre_x [lrange $row_sinks 0 [expr {$half - 1}]] channel_$row
      tree_node $node ${signal}_channel_$row x $centre_y $centre_x [lrange $row_sinks $half end] channel_$row
    }
    incr pipeline_count 2
  }
  tree_node $source ${signal}_spine y $margin_x $root_y $stages $clk_side
  incr pipeline_count
}
puts "array: tick and rst_n pipelines of $pipeline_count registers, $cell_count cells with the clock trees"
