# ---------------------------------------------------------------------------
# floorplan.tcl    Array outline, cores, monitors, ties, pins and supply
# ---------------------------------------------------------------------------

set platform  $::env(PLATFORM_DIR)
set array_dir $::env(ARRAY_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(CORE_LEF)
read_lef $array_dir/nc_monitor.lef
read_verilog $array_dir/nc_array.v
link_design nc_array

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc whole_multiple {value step} {
  set count [expr {$value / $step}]
  return [expr {abs($count - round($count)) < 1e-6}]
}

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------
# Channels, margins and the north strip are whole multiples of the strap
# pitch, so rows, rails and the M8 and M9 straps of the cores continue
# across them without a shift.

set strap_pitch 5.4
set row_height  0.27
set site_width  0.054

set channel [expr {[info exists ::env(ARRAY_CHANNEL)] ? $::env(ARRAY_CHANNEL) : 5.4}]
set margin  [expr {[info exists ::env(ARRAY_MARGIN)]  ? $::env(ARRAY_MARGIN)  : 10.8}]
set north   [expr {[info exists ::env(ARRAY_NORTH)]   ? $::env(ARRAY_NORTH)   : 5.4}]
foreach {name value} [list channel $channel margin $margin north $north] {
  if {$value <= 0 || ![whole_multiple $value $strap_pitch]} {
    error "$name of $value um is not a positive multiple of $strap_pitch um"
  }
}

set core_master [[ord::get_db] findMaster nc_core]
set core_width  [microns [$core_master getWidth]]
set core_height [microns [$core_master getHeight]]
if {![whole_multiple $core_width $strap_pitch] || ![whole_multiple $core_height $strap_pitch]} {
  error "core of $core_width x $core_height um is off the strap pitch"
}

set rows 0
set cols 0
foreach inst [$block getInsts] {
  if {[regexp {^u_core_(\d+)_(\d+)$} [$inst getName] -> row col]} {
    set rows [expr {max($rows, $row + 1)}]
    set cols [expr {max($cols, $col + 1)}]
  }
}
if {$rows * $cols == 0} {
  error "no cores in the netlist"
}

set die_width  [expr {2 * $margin + $cols * $core_width}]
set die_height [expr {$rows * ($core_height + $channel) + $north}]
puts "array: $rows x $cols cores, channel $channel um, margins $margin um, north strip $north um"
puts "array: die [format %.3f $die_width] x [format %.3f $die_height] um"

proc core_x {col} {
  return [expr {$::margin + $col * $::core_width}]
}

proc core_y {row} {
  return [expr {$::channel + $row * ($::core_height + $::channel)}]
}

# ---------------------------------------------------------------------------
# Outline and tracks
# ---------------------------------------------------------------------------

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
source $platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Cores and monitors
# ---------------------------------------------------------------------------

for {set row 0} {$row < $rows} {incr row} {
  for {set col 0} {$col < $cols} {incr col} {
    foreach name [list u_core_${row}_${col} u_monitor_${row}_${col}] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "missing instance $name"
      }
      $inst setOrient R0
      $inst setLocation [to_dbu [core_x $col]] [to_dbu [core_y $row]]
      $inst setPlacementStatus FIRM
    }
  }
}

# ---------------------------------------------------------------------------
# Rows for the tie cells
# ---------------------------------------------------------------------------
# Rows stand only where ties go, and where cell_rows.tcl adds them for the
# clock trees, pipelines and scan repeaters. Row k of the die starts at
# k x 0.27 um and faces N when k is even, as the cores' rows do. The row
# that touches a core edge is left out, so that no rail of the array
# reaches into a core.

set site ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite asap7sc7p5t]
  if {$found ne "NULL"} {
    set site $found
  }
}
if {$site eq ""} {
  error "no site asap7sc7p5t in the libraries"
}

set row_count 0
proc add_rows {x1 x2 y1 y2} {
  set first [expr {int(ceil($y1 / $::row_height - 1e-6))}]
  set last  [expr {int(floor($y2 / $::row_height + 1e-6)) - 1}]
  set x_start [expr {ceil($x1 / $::site_width - 1e-6) * $::site_width}]
  set sites   [expr {int(floor(($x2 - $x_start) / $::site_width + 1e-6))}]
  for {set index $first} {$index <= $last} {incr index} {
    set orient [expr {$index % 2 == 0 ? "R0" : "MX"}]
    odb::dbRow_create $::block array_row_$::row_count $::site [to_dbu $x_start] \
      [to_dbu [expr {$index * $::row_height}]] $orient HORIZONTAL $sites [to_dbu $::site_width]
    incr ::row_count
  }
}

set link_low   137.5
set link_high  159.3
set side_low   152.9
set side_high  174.4
set edge_gap   [expr {2 * $row_height}]
set margin_gap 0.5

for {set col 0} {$col < $cols} {incr col} {
  set x [core_x $col]
  add_rows [expr {$x + $link_low}] [expr {$x + $link_high}] \
    [expr {[core_y 0] - $edge_gap - $row_height}] [expr {[core_y 0] - $edge_gap}]
  set top [expr {[core_y [expr {$rows - 1}]] + $core_height}]
  add_rows [expr {$x + $link_low}] [expr {$x + $link_high}] \
    [expr {$top + $edge_gap}] [expr {$top + $edge_gap + $row_height}]
}
for {set row 0} {$row < $rows} {incr row} {
  set y [core_y $row]
  add_rows $margin_gap [expr {$margin - $margin_gap}] [expr {$y + $side_low}] [expr {$y + $side_high}]
  add_rows [expr {$die_width - $margin + $margin_gap}] [expr {$die_width - $margin_gap}] \
    [expr {$y + $side_low}] [expr {$y + $side_high}]
}
puts "array: $row_count rows for tie cells"

# ---------------------------------------------------------------------------
# Tracks on the pins
# ---------------------------------------------------------------------------
# The core is 297 um wide, which is no whole number of M5 (0.048 um) or M7
# (0.064 um) pitches, and the channel shifts the rows against the M6
# pitch. Each column or row of cores therefore brings its pins on its own
# offset. A track pattern is added for every offset that a core or monitor
# pin needs, so that every pin lies on a track of its layer.

proc pin_offsets {layer_name axis pitch} {
  set offsets {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
            continue
          }
          lassign [$inst getLocation] origin_x origin_y
          if {$axis eq "x"} {
            set centre [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]
          } else {
            set centre [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]
          }
          dict set offsets [expr {$centre % $pitch}] 1
        }
      }
    }
  }
  return [lsort -integer [dict keys $offsets]]
}

set added_patterns 0
foreach {layer_name axis} {M5 x M6 y M7 x} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set pitch [$layer getPitch]
  set present {}
  if {$axis eq "x"} {
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
      lassign [$grid getGridPatternX $index] origin count step
      lappend present [expr {$origin % $step}]
    }
  } else {
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
      lassign [$grid getGridPatternY $index] origin count step
      lappend present [expr {$origin % $step}]
    }
  }
  set span [expr {$axis eq "x" ? [to_dbu $die_width] : [to_dbu $die_height]}]
  foreach offset [pin_offsets $layer_name $axis $pitch] {
    if {[lsearch -exact $present $offset] >= 0} {
      continue
    }
    set count [expr {($span - $offset) / $pitch + 1}]
    if {$axis eq "x"} {
      $grid addGridPatternX $offset $count $pitch
    } else {
      $grid addGridPatternY $offset $count $pitch
    }
    lappend present $offset
    incr added_patterns
  }
  puts "array: $layer_name tracks at offsets [lsort -integer $present] of [microns $pitch] um"
}

# ---------------------------------------------------------------------------
# Array pins
# ---------------------------------------------------------------------------
# The own wires of a channel leave at its nearer end, columns 0 to 3 west
# and 4 to 7 east. clk, tick and rst_n enter on the east edge at the middle
# of the channels, where their tree and pipelines start, and cfg_clk at the
# same height on the west edge, with the other broadcast nets just below
# it. The monitor inputs and the scan inputs enter beside the south row,
# which the spine in the west margin carries north. The scan outputs leave
# beside the north row.

proc channel_window {row} {
  set low  [expr {max(2.0, [core_y $row] - $::channel - 12.0)}]
  set high [expr {[core_y $row] + 12.0}]
  return "[format %.3f $low]-[format %.3f $high]"
}

proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[regexp -- $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

set half [expr {$cols / 2}]
for {set row 0} {$row < $rows} {incr row} {
  set west {}
  set east {}
  for {set col 0} {$col < $cols} {incr col} {
    set names [port_names "^(reg_req|reg_ack|reg_rdata|mon_code)_${row}_${col}(\\\[\\d+\\\])?\$"]
    if {$col < $half} {
      lappend west {*}$names
    } else {
      lappend east {*}$names
    }
  }
  set_io_pin_constraint -pin_names $west -region left:[channel_window $row]
  set_io_pin_constraint -pin_names $east -region right:[channel_window $row]
}

set middle [expr {([core_y 0] + [core_y [expr {$rows - 1}]] - $channel) / 2.0}]
set_io_pin_constraint -pin_names {clk tick rst_n} -region right:[expr {$middle - 20}]-[expr {$middle - 5}]
set_io_pin_constraint -pin_names {cfg_clk} -region left:[expr {$middle - 20}]-[expr {$middle - 5}]
set broadcast [port_names {^(cfg_rst_n|scan_en|reg_we|reg_addr|reg_wdata)(\[\d+\])?$}]
set_io_pin_constraint -pin_names $broadcast -region left:[expr {$middle - 50}]-[expr {$middle - 25}]
set bottom [core_y 0]
set spine [port_names {^(mon_en|mon_clk|scan_in)(\[\d+\])?$}]
set_io_pin_constraint -pin_names $spine -region left:[expr {$bottom + 40}]-[expr {$bottom + 130}]
set top_row [core_y [expr {$rows - 1}]]
set_io_pin_constraint -pin_names [port_names {^scan_out\[\d+\]$}] \
  -region left:[expr {$top_row + 40}]-[expr {$top_row + 130}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 0.096

# ---------------------------------------------------------------------------
# Clock trees, pipelines and repeaters
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] scan_repeaters.tcl]
source [file join [file dirname [info script]] broadcast_repeaters.tcl]
source [file join [file dirname [info script]] cell_rows.tcl]

# ---------------------------------------------------------------------------
# Tie cells
# ---------------------------------------------------------------------------
# Each tie stands beside the link input that it holds low: under a south
# pin, over a north pin, or at the inner end of a margin row beside a west
# or east pin. The detailed placer then removes any overlap.

set tie_count 0
foreach inst [$block getInsts] {
  if {![string match u_tie_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm L]
  set net [$output getNet]
  set target ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] ne [$inst getName]} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "tie [$inst getName] drives no pin"
  }
  set box   [$target getBBox]
  set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set width [microns [[$inst getMaster] getWidth]]
  regexp {^u_tie_\d+_\d+_([nesw])_\d+$} [$inst getName] -> side

  switch $side {
    s {
      set x [expr {$pin_x - $width / 2}]
      set y [expr {[core_y 0] - $edge_gap - $row_height}]
    }
    n {
      set x [expr {$pin_x - $width / 2}]
      set y [expr {[core_y [expr {$rows - 1}]] + $core_height + $edge_gap}]
    }
    w {
      set x [expr {$margin - $margin_gap - $width}]
      set y [expr {floor($pin_y / $row_height) * $row_height}]
    }
    e {
      set x [expr {$die_width - $margin + $margin_gap}]
      set y [expr {floor($pin_y / $row_height) * $row_height}]
    }
  }
  set x [expr {round($x / $site_width) * $site_width}]
  set index [expr {round($y / $row_height)}]
  $inst setOrient [expr {$index % 2 == 0 ? "R0" : "MX"}]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  incr tie_count
}
puts "array: $tie_count tie cells"
detailed_placement

# Every monitor lies in its core's keep-out, which the placement check
# reports as a macro overlap. Accept those and fail on any other fault.
set placement_report $array_dir/floorplan_placement.rpt
file delete $placement_report
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  set handle [open $placement_report]
  set report [read $handle]
  close $handle
  set faults   [regexp -all {"sources"} $report]
  set monitors [regexp -all {"sources": \[\{"type": "inst", "name": "u_monitor_\d+_\d+"\}\]} $report]
  set categories {}
  foreach {match category} [regexp -all -inline {"(\w+)": \{"description"} $report] {
    lappend categories $category
  }
  if {$faults != $monitors || $monitors != $rows * $cols || $categories ne "Macro_overlap_failures"} {
    error "placement check: $faults faults, $monitors of them monitors in keep-outs ($message)"
  }
  puts "array: placement legal apart from $monitors monitors in their keep-outs"
}

# ---------------------------------------------------------------------------
# Supply
# ---------------------------------------------------------------------------
# The array's grid continues the cores' own straps. M9 straps run the full
# height of the margins and cross every channel and the north strip at the
# cores' strap positions, so each column's straps join from core to core.
# M8 straps in the margins meet the cores' M8 straps, which join the cores
# of a row by abutment. The tie rows take their rails from the M9 straps
# through stacked vias. The grid is drawn by hand because the grid
# generator drops the channel pieces, which meet no strap of its own.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set tech [ord::get_db_tech]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  $net setSpecial
  $net setSigType $type
  set swire($name) [odb::dbSWire_create $net ROUTED]
}

proc add_box {net layer x1 y1 x2 y2} {
  odb::dbSBox_create $::swire($net) [$::tech findLayer $layer] \
    [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2] STRIPE
}

proc add_via {net name x y} {
  odb::dbSBox_create $::swire($net) [$::tech findVia $name] [to_dbu $x] [to_dbu $y] STRIPE
}

# Strap centres of the core, read from its M9 and M8 pins
proc strap_centres {supply layer axis} {
  set centres {}
  foreach mpin [[$::core_master findMTerm $supply] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$axis eq "x" && [$box dy] == [$::core_master getHeight]} {
        lappend centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      } elseif {$axis eq "y" && [$box dx] == [$::core_master getWidth]} {
        lappend centres [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return [lsort -real -unique $centres]
}

set strap_width 1.6
set strap_half  [expr {$strap_width / 2}]
set first_strap {VDD 3.2 VSS 6.0}
foreach supply {VDD VSS} {
  set core_m9($supply) [strap_centres $supply M9 x]
  set core_m8($supply) [strap_centres $supply M8 y]
  if {[llength $core_m9($supply)] == 0 || [llength $core_m8($supply)] == 0} {
    error "the core has no full-length M8 or M9 straps of $supply"
  }
}

# Positions of the pitch that fall wholly inside a span
proc pitch_positions {supply low high} {
  set positions {}
  set centre [expr {[dict get $::first_strap $supply] + ceil(($low - [dict get $::first_strap $supply]) / $::strap_pitch - 1e-6) * $::strap_pitch}]
  for {} {$centre <= $high} {set centre [expr {$centre + $::strap_pitch}]} {
    if {$centre - $::strap_half >= $low - 1e-6 && $centre + $::strap_half <= $high + 1e-6} {
      lappend positions $centre
    }
  }
  return $positions
}

# M9 in the margins
set m9_margin {}
foreach supply {VDD VSS} {
  foreach {low high} [list 0 $margin [expr {$die_width - $margin}] $die_width] {
    foreach x [pitch_positions $supply $low $high] {
      add_box $supply M9 [expr {$x - $strap_half}] 0 [expr {$x + $strap_half}] $die_height
      lappend m9_margin $supply $x
    }
  }
}

# M9 across the channels and the north strip
set gaps {}
for {set row 0} {$row < $rows} {incr row} {
  lappend gaps [expr {[core_y $row] - $channel}] [core_y $row]
}
lappend gaps [expr {[core_y [expr {$rows - 1}]] + $core_height}] $die_height
set m9_gap {}
foreach {low high} $gaps {
  for {set col 0} {$col < $cols} {incr col} {
    foreach supply {VDD VSS} {
      foreach centre $core_m9($supply) {
        set x [expr {[core_x $col] + $centre}]
        add_box $supply M9 [expr {$x - $strap_half}] $low [expr {$x + $strap_half}] $high
        lappend m9_gap $supply $x
      }
    }
  }
}

# M8 in the margins just below and just above the tie rows, meeting the
# core's own straps. They stand only there, because the global router
# finds no way along a margin that carries M8 straps over its full height,
# and they clear the tie rows, whose rails climb to M9 between them.
set cut_count 0
set m8_margin {}
foreach supply {VDD VSS} {
  set below {}
  set above {}
  foreach centre $core_m8($supply) {
    if {$centre + $strap_half < $side_low} {
      set below $centre
    } elseif {$centre - $strap_half > $side_high && $above eq ""} {
      set above $centre
    }
  }
  for {set row 0} {$row < $rows} {incr row} {
    foreach centre [list $below $above] {
      set y    [expr {[core_y $row] + $centre}]
      set low  [expr {$y - $strap_half}]
      set high [expr {$y + $strap_half}]
      lappend m8_margin $supply $y
      foreach {left right} [list 0 $margin [expr {$die_width - $margin}] $die_width] {
        add_box $supply M8 $left $low $right $high
        foreach {m9_supply x} $m9_margin {
          if {$m9_supply ne $supply || $x < $left || $x > $right} {
            continue
          }
          foreach dx {-0.16 0 0.16} {
            foreach dy {-0.16 0 0.16} {
              add_via $supply VIA89 [expr {$x + $dx}] [expr {$y + $dy}]
              incr cut_count
            }
          }
        }
      }
    }
  }
}
puts "array: $cut_count V8 cuts in the margins"

# Rows of ties and of the clock tree: M1 rails, and a via stack up to M9 at
# each strap of the rail's net. Each landing pad is drawn to the layer's
# least area. Under an M8 strap of the same net the stack ends on the strap,
# under one of the other net it is left out. Stacks beside a tie on an M7
# pin are left out too, since that tie's own wire climbs there.
set pads {M2 {0.040 0.018} M3 {0.018 0.040} M4 {0.084 0.024} M5 {0.024 0.084}
          M6 {0.072 0.032} M7 {0.032 0.072} M8 {0.188 0.040}}
set stack {VIA12 VIA23 VIA34 VIA45 VIA56 VIA67 VIA78 VIA89}
set rails {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom_net [expr {[$row getOrient] eq "R0" ? "VSS" : "VDD"}]
  set top_net    [expr {$bottom_net eq "VSS" ? "VDD" : "VSS"}]
  dict set rails [list [$box xMin] [$box xMax] [$box yMin]] $bottom_net
  dict set rails [list [$box xMin] [$box xMax] [$box yMax]] $top_net
}

set m7_ties {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tie_\d+_\d+_[ns]_\d+$} [$inst getName]]} {
    set box [$inst getBBox]
    lappend m7_ties [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
  }
}

proc near_m7_tie {x y} {
  foreach tie $::m7_ties {
    lassign $tie x1 x2 y1 y2
    if {$x > $x1 - 0.4 && $x < $x2 + 0.4 && $y > $y1 - 0.3 && $y < $y2 + 0.3} {
      return 1
    }
  }
  return 0
}

proc m8_strap_at {y} {
  foreach {supply centre} $::m8_margin {
    if {abs($y - $centre) < $::strap_half + 0.15} {
      return [list $supply [expr {abs($y - $centre) < $::strap_half - 0.05}]]
    }
  }
  return {}
}

set stack_count 0
set skipped 0
set fed_rails {}
dict for {key supply} $rails {
  lassign $key x1 x2 y
  set x1 [microns $x1]
  set x2 [microns $x2]
  set y  [microns $y]
  add_box $supply M1 $x1 [expr {$y - 0.009}] $x2 [expr {$y + 0.009}]
  foreach {m9_supply x} [concat $m9_margin $m9_gap] {
    if {$m9_supply ne $supply || $x < $x1 + 0.2 || $x > $x2 - 0.2} {
      continue
    }
    if {[near_m7_tie $x $y]} {
      incr skipped
      continue
    }
    set layers $stack
    set strap [expr {$x < $margin || $x > $die_width - $margin ? [m8_strap_at $y] : {}}]
    if {[llength $strap] > 0} {
      lassign $strap strap_supply covered
      if {$strap_supply ne $supply || !$covered} {
        incr skipped
        continue
      }
      set layers [lrange $stack 0 end-1]
    }
    foreach via $layers {
      add_via $supply $via $x $y
    }
    foreach {layer size} $pads {
      if {$layer eq "M8" && [llength $strap] > 0} {
        continue
      }
      lassign $size width height
      add_box $supply $layer [expr {$x - $width / 2}] [expr {$y - $height / 2}] \
        [expr {$x + $width / 2}] [expr {$y + $height / 2}]
    }
    incr stack_count
    lappend fed_rails $key
  }
}
puts "array: [dict size $rails] tie rails, $stack_count via stacks to M9, $skipped left out"
set fed [lsort -unique $fed_rails]
set bare {}
dict for {key supply} $rails {
  if {[lsearch -exact -sorted $fed $key] < 0} {
    lappend bare [format "%s %.3f-%.3f at y %.3f" $supply {*}[lmap value $key {microns $value}]]
  }
}
puts "array: [llength $bare] tie rails without a stack"
if {[llength $bare] > 0} {
  error "[llength $bare] tie rails reach no strap, such as [lrange $bare 0 2]"
}

# Monitor supply: one VIA78 at each crossing of a bar with a strap of its
# own net, in a row of three cuts across the bar
set via78 [[ord::get_db_tech] findVia VIA78]
set via_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nc_monitor"} {
    continue
  }
  regexp {^u_monitor_(\d+)_(\d+)$} [$inst getName] -> row col
  set core [$block findInst u_core_${row}_${col}]
  lassign [$inst getLocation] monitor_x monitor_y
  lassign [$core getLocation] core_x core_y
  foreach supply {VDD VSS} {
    foreach bar_pin [[[$inst getMaster] findMTerm $supply] getMPins] {
      foreach bar [$bar_pin getGeometry] {
        set bar_x [expr {$monitor_x + ([$bar xMin] + [$bar xMax]) / 2}]
        set bar_low  [expr {$monitor_y + [$bar yMin]}]
        set bar_high [expr {$monitor_y + [$bar yMax]}]
        foreach strap_pin [[[$core getMaster] findMTerm $supply] getMPins] {
          foreach strap [$strap_pin getGeometry] {
            if {[[$strap getTechLayer] getName] ne "M8"} {
              continue
            }
            set strap_y [expr {$core_y + ([$strap yMin] + [$strap yMax]) / 2}]
            set inside [expr {$bar_x > $core_x + [$strap xMin] && $bar_x < $core_x + [$strap xMax]}]
            if {!$inside || $strap_y <= $bar_low || $strap_y >= $bar_high} {
              continue
            }
            foreach offset {-78 0 78} {
              odb::dbSBox_create $swire($supply) $via78 [expr {$bar_x + $offset}] $strap_y STRIPE
              incr via_count
            }
          }
        }
      }
    }
  }
}
puts "array: $via_count V7 cuts from monitor bars to core straps"

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

write_db  $array_dir/floorplan.odb
write_def $array_dir/floorplan.def
