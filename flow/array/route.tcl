# ---------------------------------------------------------------------------
# route.tcl    Global and detailed routing of the array
# ---------------------------------------------------------------------------

set array_dir $::env(ARRAY_DIR)
set stem      [expr {[info exists ::env(ARRAY_ROUTE_STEM)] ? $::env(ARRAY_ROUTE_STEM) : "route"}]

read_db $array_dir/floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m7    [[ord::get_db_tech] findLayer M7]

# ---------------------------------------------------------------------------
# North-south links
# ---------------------------------------------------------------------------
# Each north-south link is one straight M7 wire from pin to pin across the
# channel. The detailed router finds no access to these pins, whose only
# open side faces the channel, so the wires are drawn here and the nets are
# held as special nets, which both routers leave alone, until routing ends.

proc link_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^mesh_([ns])_} $name -> side] && [regexp {^u_core_\d+_\d+$} [[$iterm getInst] getName]]} {
      dict set found $side [$iterm getBBox]
    }
  }
  return $found
}

set links {}
foreach net [$block getNets] {
  set pins [link_pins $net]
  if {[dict size $pins] != 2 || [llength [$net getITerms]] != 2} {
    continue
  }
  set low  [dict get $pins n]
  set high [dict get $pins s]
  if {[$low xMin] != [$high xMin] || [$low xMax] != [$high xMax] || [$low yMax] >= [$high yMin]} {
    error "link [$net getName] has no straight path from pin to pin"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $m7 [$low xMin] [$low yMin] [$low xMax] [$high yMax] NONE
  $net setSpecial
  lappend links [list $net [$low xMin] [$low yMin] [$low xMax] [$high yMax]]
}
puts "route: [llength $links] north-south links drawn on M7"

# Ties of the south and north link inputs. The router finds no access to
# these M7 pins either, so each tie is joined here by a short path on the
# tracks of every layer it uses: M2 from the tie's output to an M3 track,
# then M3, M4, M5 and M6 in turn, each at least as long as its least area
# asks, and M7 into the pin. The path is held as special wiring until the
# router is done, and then becomes the net's own wire.
set tech [ord::get_db_tech]

proc next_track {layer_name axis from direction} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  set best ""
  set count [expr {$axis eq "x" ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
  for {set index 0} {$index < $count} {incr index} {
    if {$axis eq "x"} {
      lassign [$grid getGridPatternX $index] origin lines step
    } else {
      lassign [$grid getGridPatternY $index] origin lines step
    }
    if {$direction > 0} {
      set coordinate [expr {$origin + max(0, int(ceil(double($from - $origin) / $step))) * $step}]
    } else {
      set coordinate [expr {$origin + int(floor(double($from - $origin) / $step)) * $step}]
    }
    if {$best eq "" || ($direction > 0 && $coordinate < $best) || ($direction < 0 && $coordinate > $best)} {
      set best $coordinate
    }
  }
  return $best
}

proc nearest_track {layer_name axis value} {
  set up   [next_track $layer_name $axis $value 1]
  set down [next_track $layer_name $axis $value -1]
  return [expr {$up - $value < $value - $down ? $up : $down}]
}

# Least lengths of a minimum-width wire, from the least areas (dbu)
set least_length {M2 40 M3 40 M4 90 M5 90 M6 72 M7 72}

proc add_run {shapes layer_name axis fixed from to width} {
  upvar $shapes list
  set half [expr {$width / 2}]
  set low  [expr {min($from, $to)}]
  set high [expr {max($from, $to)}]
  set least [dict get $::least_length $layer_name]
  if {$high - $low + $width < $least} {
    set grow [expr {($least - ($high - $low + $width) + 1) / 2 + 1}]
    set low  [expr {$low - $grow}]
    set high [expr {$high + $grow}]
  }
  if {$axis eq "h"} {
    lappend list [list box $layer_name [expr {$low - $half}] [expr {$fixed - $half}] [expr {$high + $half}] [expr {$fixed + $half}]]
  } else {
    lappend list [list box $layer_name [expr {$fixed - $half}] [expr {$low - $half}] [expr {$fixed + $half}] [expr {$high + $half}]]
  }
}

set tie_paths {}
foreach net [$block getNets] {
  set tie ""
  set target ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "TIELOx1_ASAP7_75t_R"} {
      set tie $iterm
    } else {
      set target $iterm
    }
  }
  if {$tie eq "" || $target eq "" || [llength [$net getITerms]] != 2} {
    continue
  }
  set layer [[[lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  if {$layer ne "M7"} {
    continue
  }
  set pin  [$target getBBox]
  set bar  [$tie getBBox]
  set up   [expr {[$pin yMin] > [$bar yMax] ? 1 : -1}]
  set bar_x [expr {[$bar xMax] - 9}]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]

  set y1 [nearest_track M2 y [expr {([$bar yMin] + [$bar yMax]) / 2}]]
  set x3 [nearest_track M3 x $bar_x]
  set y2 [next_track M4 y [expr {$y1 + 48 * $up}] $up]
  set x5 [nearest_track M5 x $pin_x]
  set y3 [next_track M6 y [expr {$y2 + 96 * $up}] $up]
  set y_pin [expr {$up > 0 ? [$pin yMax] - 16 : [$pin yMin] + 16}]

  set shapes {}
  lappend shapes [list via VIA12 $bar_x $y1]
  add_run shapes M2 h $y1 $bar_x $x3 18
  lappend shapes [list via VIA23 $x3 $y1]
  add_run shapes M3 v $x3 $y1 $y2 18
  lappend shapes [list via VIA34 $x3 $y2]
  add_run shapes M4 h $y2 $x3 $x5 24
  lappend shapes [list via VIA45 $x5 $y2]
  add_run shapes M5 v $x5 $y2 $y3 24
  lappend shapes [list via VIA56 $x5 $y3]
  add_run shapes M6 h $y3 $x5 $pin_x 32
  lappend shapes [list via VIA67 $pin_x $y3]
  add_run shapes M7 v $pin_x $y3 $y_pin 32

  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $shapes {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind name x y
      odb::dbSBox_create $swire [$tech findVia $name] $x $y NONE
    } else {
      lassign $item kind name x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $name] $x1 $y1 $x2 $y2 NONE
    }
  }
  $net setSpecial
  lappend tie_paths [list $net $shapes]
}
puts "route: [llength $tie_paths] ties joined to M7 pins"

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# M9 carries the straps and M1 only the cells' pins. The nets of the clock
# trees and the pipelines (signal type CLOCK) keep to M7 and M8, so every
# run of a tree lies on one layer a direction. Left to choose among M2 to
# M8, or M5 to M8, the router put equal runs on layers whose resistance
# differs up to four times, and the tree came out 60 to 100 ps out of
# balance. Signals use M2 to M6 and leave M7 and M8 to the trees. With the
# bus repeaters in the channels, signals on M8 crowded the tree runs there
# and spread the clk insertion over 178 ps at SS, and the bus chains on M7
# slowed the spine in the west margin by about 90 ps. The channels hold
# few cells, so every layer keeps its full track count for the global
# router.

set_routing_layers -signal M2-M6 -clock M7-M8

# The same nets once took twice the least spacing, to keep the coupling of
# every run alike while signals shared M8. With signals off M8 the trees'
# runs only meet each other there. At twice the spacing the via stacks of
# the channels' rows, whose M8 pads stand on every rail at every M9 strap,
# left the detailed router no M8 track along 146 of the 832 tree nets, and
# it took them on M4 and M6 instead.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
puts "route: $clock_nets nets of the clock trees and pipelines on M7 and M8"

set_global_routing_layer_adjustment M2-M8 0.0

# First pass. The router's own search stays near each net's bounding box
# and so never finds the margins, which are the only way between channels.
# Nets whose pins lie in more than one channel overflow through the cores
# here, and their routes are replaced below.
global_route -allow_congestion -verbose
write_global_route_segments $array_dir/global_first.seg

# Pins of every net, with the sizes that place the channels
set core_master [[ord::get_db] findMaster nc_core]
set die [$block getDieArea]
set first_core [[$block findInst u_core_0_0] getLocation]
set rows 0
set cols 0
foreach inst [$block getInsts] {
  if {[regexp {^u_core_(\d+)_(\d+)$} [$inst getName] -> row col]} {
    set rows [expr {max($rows, $row + 1)}]
    set cols [expr {max($cols, $col + 1)}]
  }
}

set handle [open $array_dir/route_pins.tsv w]
puts $handle [join [list geometry rows=$rows cols=$cols channel=[lindex $first_core 1] \
  margin=[lindex $first_core 0] core_width=[$core_master getWidth] core_height=[$core_master getHeight] \
  die_width=[$die xMax] die_height=[$die yMax]] "\t"]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    puts $handle [join [list pin [$net getName] inst [[$iterm getInst] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $layer] "\t"]
  }
  foreach bterm [$net getBTerms] {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    puts $handle [join [list pin [$net getName] port [$bterm getName] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [[$box getTechLayer] getName]] "\t"]
  }
}
close $handle

exec python3 [file dirname [info script]]/detours.py --segments $array_dir/global_first.seg \
  --pins $array_dir/route_pins.tsv --out $array_dir/global.seg >@ stdout

# Second pass: the router takes every route back, detours included, and
# reports the congestion of the whole. Any overflow left stops the stage.
# The first pass leaves its congestion markers in the design, and they are
# removed so that the report holds this pass's markers alone.
read_global_route_segments $array_dir/global.seg
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
set congestion $array_dir/${stem}_congestion.rpt
file delete $congestion
global_route -start_incremental -allow_congestion
global_route -end_incremental -verbose -congestion_report_file $congestion

# Nets of the first pass that share an overflowing gcell edge with the
# detours are routed again around them, a few rounds at most
proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

set detour_nets {}
foreach name [split [string trim [read_file $array_dir/global.seg.nets]] "\n"] {
  dict set detour_nets $name 1
}
for {set round 1} {$round <= 3} {incr round} {
  if {![file exists $congestion] || ![regexp {violation} [read_file $congestion]]} {
    break
  }
  set movable {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read_file $congestion]] {
    if {![dict exists $detour_nets $name]} {
      dict set movable $name 1
    }
  }
  puts "route: round $round routes [dict size $movable] nets again"
  if {[dict size $movable] == 0} {
    break
  }
  set taken {}
  global_route -start_incremental -allow_congestion
  foreach name [dict keys $movable] {
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    lappend taken $iterm $net
  }
  global_route -end_incremental -allow_congestion
  global_route -start_incremental -allow_congestion
  foreach {iterm net} $taken {
    $iterm connect $net
  }
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  file delete $congestion
  global_route -end_incremental -verbose -congestion_report_file $congestion
}

write_db $array_dir/global_route.odb
if {[file exists $congestion] && [regexp {violation} [read_file $congestion]]} {
  error "global route overflows, see $congestion"
}

if {[info exists ::env(ARRAY_GLOBAL_ONLY)] && $::env(ARRAY_GLOBAL_ONLY)} {
  exit 0
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# Leads from the south pins. # The M5 pins on the south edges of the cores and monitors end flush with
# the edge, and the abstract obstructs M3, M4 and M6 right up to it. A via
# at the pin's end would reach into the core, so each pin gets a straight
# M5 lead down into the channel as the first piece of its net's wire, and
# the router joins the net at the lead's lower end.

set lead_length [expr {round(0.30 * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
set lead_encoder [odb::dbWireEncoder]
set lead_count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set leads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] ne "BLOCK"} {
      continue
    }
    set box [$iterm getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    lassign [[$iterm getInst] getLocation] origin_x origin_y
    if {$layer eq "M5" && [$box yMin] == $origin_y} {
      lappend leads [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] [expr {[$box xMax] - [$box xMin]}]]
    }
  }
  if {[llength $leads] == 0} {
    continue
  }
  set wire [odb::dbWire_create $net]
  $lead_encoder begin $wire
  foreach lead $leads {
    lassign $lead x low high width
    $lead_encoder newPath $m5 ROUTED
    $lead_encoder addPoint $x [expr {$high - $width / 2}]
    $lead_encoder addPoint $x [expr {$low - $lead_length}]
    incr lead_count
  }
  $lead_encoder end
}
puts "route: $lead_count leads from south pins"

set time_limit [expr {[info exists ::env(ARRAY_ROUTE_SECONDS)] ? $::env(ARRAY_ROUTE_SECONDS) : 2400}]
set drc_report $array_dir/${stem}_drc.rpt
detailed_route -output_drc $drc_report -droute_time_limit $time_limit -verbose 1

# A second pass starts again from the finished wires, where the first left
# a few markers on long broadcast nets
set markers [regexp -all {violation type} [read_file $drc_report]]
if {$markers > 0} {
  puts "route: $markers markers after the first pass, routing again"
  file copy -force $drc_report $array_dir/${stem}_drc_first.rpt
  detailed_route -output_drc $drc_report -droute_time_limit $time_limit -verbose 1
}

# Links back to signal nets, each with its wire as the router would draw it
set encoder [odb::dbWireEncoder]
foreach link $links {
  lassign $link net x1 y1 x2 y2
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  set half [expr {($x2 - $x1) / 2}]
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  $encoder newPath $m7 ROUTED
  $encoder addPoint [expr {$x1 + $half}] [expr {$y1 + $half}]
  $encoder addPoint [expr {$x1 + $half}] [expr {$y2 - $half}]
  $encoder end
}

# Tie paths back to signal nets: each run becomes a rectangle of the wire
# and each via a via of it
foreach path $tie_paths {
  lassign $path net shapes
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  foreach item $shapes {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind name x y
      $encoder newPath [[$tech findVia $name] getBottomLayer] ROUTED
      $encoder addPoint $x $y
      $encoder addTechVia [$tech findVia $name]
    } else {
      lassign $item kind name x1 y1 x2 y2
      $encoder newPath [$tech findLayer $name] ROUTED
      $encoder addPoint [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
      $encoder addRect [expr {$x1 - ($x1 + $x2) / 2}] [expr {$y1 - ($y1 + $y2) / 2}] \
        [expr {$x2 - ($x1 + $x2) / 2}] [expr {$y2 - ($y1 + $y2) / 2}]
    }
  }
  $encoder end
}

write_db  $array_dir/route.odb
write_def $array_dir/route.def

# Markers left after the last pass fail the stage, once the database is
# written for inspection
set markers [regexp -all {violation type} [read_file $drc_report]]
puts "route: $markers markers after detailed routing, see $drc_report"
if {$markers > 0} {
  puts "route: FAIL: $markers router markers"
  exit 1
}
