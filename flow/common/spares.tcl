# ---------------------------------------------------------------------------
# spares.tcl    Spare cell clusters on a grid
# ---------------------------------------------------------------------------
# Sourced by place.tcl after the first global placement, before the scan
# stitch. The level's script sets spare_pitch (um) and spare_clear, a list
# of boxes in um that no cluster may touch besides macros and blockages.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Cluster contents: name, master, count. The tile's mix, unless the level's
# script sets its own.
if {![info exists spare_mix]} {
  set spare_mix {
    nand2  NAND2x1_ASAP7_75t_R  2
    nor2   NOR2x1_ASAP7_75t_R   2
    inv    INVx1_ASAP7_75t_R    2
    buf    BUFx2_ASAP7_75t_R    1
    aoi21  AOI21x1_ASAP7_75t_R  1
    oai21  OAI21x1_ASAP7_75t_R  1
    xor2   XOR2x1_ASAP7_75t_R   1
    ao22   AO22x1_ASAP7_75t_R   1
    sdff   SDFHx1_ASAP7_75t_R   2
  }
}
set tie_low  TIELOx1_ASAP7_75t_R
set tie_high TIEHIx1_ASAP7_75t_R

# Footprint that a cluster needs free around its point, and the margins
set cluster_half_width  2.2
set cluster_half_height 0.7
set macro_margin        1.5
set edge_margin         3.0

# ---------------------------------------------------------------------------
# Places that no cluster may touch
# ---------------------------------------------------------------------------

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
       [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend blocked [list [expr {$x0 - $macro_margin}] [expr {$y0 - $macro_margin}] \
                          [expr {$x1 + $macro_margin}] [expr {$y1 + $macro_margin}]]
  }
}
foreach blockage [$block getBlockages] {
  lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
  lappend blocked [list [expr {$x0 - $macro_margin}] [expr {$y0 - $macro_margin}] \
                        [expr {$x1 + $macro_margin}] [expr {$y1 + $macro_margin}]]
}
foreach box $spare_clear {
  lappend blocked $box
}

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# Row spans, orientation and site width by row index, for a point that must
# lie on placement rows
set row_height_um 0
set row_spans {}
set row_orients {}
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
  set row_height_um [expr {$ry1 - $ry0}]
  set index [expr {int(round(($ry0 - $core_y0) / $row_height_um))}]
  dict lappend row_spans $index [list $rx0 $rx1]
  dict set row_orients $index [$row getOrient]
  set site_width_um [expr {[[$row getSite] getWidth] / double($dbu)}]
}

# Taps and other cells already fixed, as spans by row index
set fixed_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set first [expr {int(round(($y0 - $core_y0) / $row_height_um))}]
  set last  [expr {int(round(($y1 - $core_y0) / $row_height_um)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend fixed_spans $index [list $x0 $x1]
  }
}

proc footprint_rows {y} {
  global cluster_half_height row_height_um core_y0
  set first [expr {int(floor(($y - $cluster_half_height - $core_y0) / $row_height_um)) + 1}]
  set last  [expr {int(floor(($y + $cluster_half_height - $core_y0) / $row_height_um)) - 1}]
  list $first $last
}

proc on_row {x y} {
  global row_spans row_height_um core_y0
  set index [expr {int(floor(($y - $core_y0) / $row_height_um))}]
  if {![dict exists $row_spans $index]} {
    return 0
  }
  foreach span [dict get $row_spans $index] {
    lassign $span rx0 rx1
    if {$x >= $rx0 && $x <= $rx1} {
      return 1
    }
  }
  return 0
}

proc spare_spot_free {x y} {
  global blocked cluster_half_width cluster_half_height
  global core_x0 core_y0 core_x1 core_y1 edge_margin
  set x0 [expr {$x - $cluster_half_width}]
  set x1 [expr {$x + $cluster_half_width}]
  set y0 [expr {$y - $cluster_half_height}]
  set y1 [expr {$y + $cluster_half_height}]
  if {$x0 < $core_x0 + $edge_margin || $x1 > $core_x1 - $edge_margin ||
      $y0 < $core_y0 + $edge_margin || $y1 > $core_y1 - $edge_margin} {
    return 0
  }
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
      return 0
    }
  }
  # Every corner of the footprint on a row
  foreach cx [list $x0 $x1] {
    foreach cy [list $y0 [expr {$y1 - 0.01}]] {
      if {![on_row $cx $cy]} {
        return 0
      }
    }
  }

  # No fixed cell in the rows that the cluster takes
  global fixed_spans site_width_um
  lassign [footprint_rows $y] first last
  for {set index $first} {$index <= $last} {incr index} {
    if {![dict exists $fixed_spans $index]} {
      continue
    }
    foreach span [dict get $fixed_spans $index] {
      lassign $span fx0 fx1
      if {$fx1 > $x0 - $site_width_um && $fx0 < $x1 + $site_width_um} {
        return 0
      }
    }
  }
  return 1
}

# ---------------------------------------------------------------------------
# Cluster points
# ---------------------------------------------------------------------------
# A grid point that falls on a macro, a blockage or a cleared box moves to
# the nearest free spot within half a pitch, so the narrow channels between
# macros still get clusters. A point with no free spot in reach is dropped.
# Each cluster's footprint is blocked for the next, since two points can
# move to the same spot.

set search_step 0.54
set points {}
set columns [expr {int(($core_x1 - $core_x0) / $spare_pitch)}]
set rows    [expr {int(($core_y1 - $core_y0) / $spare_pitch)}]
set column_offset [expr {($core_x1 - $core_x0 - $columns * $spare_pitch) / 2.0}]
set row_offset    [expr {($core_y1 - $core_y0 - $rows * $spare_pitch) / 2.0}]

set offsets {}
set reach [expr {int($spare_pitch / 2.0 / $search_step)}]
for {set i -$reach} {$i <= $reach} {incr i} {
  for {set j -$reach} {$j <= $reach} {incr j} {
    lappend offsets [list [expr {abs($i) + abs($j)}] [expr {$i * $search_step}] [expr {$j * $search_step}]]
  }
}
set offsets [lsort -integer -index 0 $offsets]

set dropped 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set gx [expr {$core_x0 + $column_offset + ($column + 0.5) * $spare_pitch}]
    set gy [expr {$core_y0 + $row_offset + ($row + 0.5) * $spare_pitch}]
    set found 0
    foreach offset $offsets {
      lassign $offset distance dx dy
      set x [expr {$gx + $dx}]
      set y [expr {$gy + $dy}]
      if {[spare_spot_free $x $y]} {
        lappend points [list $x $y]
        lappend blocked [list [expr {$x - $cluster_half_width - $macro_margin}] [expr {$y - $cluster_half_height}] \
                              [expr {$x + $cluster_half_width + $macro_margin}] [expr {$y + $cluster_half_height}]]
        set found 1
        break
      }
    }
    if {!$found} {
      incr dropped
    }
  }
}

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------
# Every input of a combinational spare and the data input of each spare
# flip-flop sit on the cluster's tie-low net, and outputs stay open. The
# flip-flops take clk and scan_en now, and an output net and their scan
# input from the stitch, so a change that uses one needs no new clock
# branch.

set clock_net  [[$block findBTerm clk] getNet]
set scan_net   [[$block findBTerm scan_en] getNet]
set spare_cells {}
set spare_flops {}
set tie_nets {}
set cluster 0

foreach point $points {
  lassign $point x y
  set prefix [format "spare_c%03d" $cluster]
  set low [odb::dbInst_create $block [$db findMaster $tie_low] ${prefix}_tielo]
  set high [odb::dbInst_create $block [$db findMaster $tie_high] ${prefix}_tiehi]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  [$low findITerm L] connect $tie_net
  lappend tie_nets ${prefix}_tie
  set members [list $low $high]

  foreach {kind master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK     { $iterm connect $clock_net }
          SE      { $iterm connect $scan_net }
          SI      { }
          default { $iterm connect $tie_net }
        }
      }
      lappend members $inst
      if {$kind eq "sdff"} {
        [$inst findITerm QN] connect [odb::dbNet_create $block ${prefix}_${kind}_${index}_qn]
        lappend spare_flops $inst
      } else {
        lappend spare_cells $inst
      }
    }
  }

  # Packed on whole sites in the rows of the footprint, with each row's
  # orientation, so the cluster is legal as it stands
  lassign [footprint_rows $y] first last
  set left [expr {$core_x0 + ceil(($x - $cluster_half_width - $core_x0) / $site_width_um) * $site_width_um}]
  set cursor $left
  set index $first
  foreach inst $members {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$cursor + $width > $x + $cluster_half_width && $cursor > $left} {
      set cursor $left
      incr index
    }
    if {$index > $last} {
      error "spares: $prefix does not fit its footprint"
    }
    $inst setOrient [dict get $row_orients $index]
    $inst setLocation [expr {round($cursor * $dbu)}] [expr {round(($core_y0 + $index * $row_height_um) * $dbu)}]
    $inst setPlacementStatus FIRM
    set cursor [expr {$cursor + $width}]
  }
  lappend spare_cells $low $high
  incr cluster
}

# The other cells move off the clusters
detailed_placement

# Repair leaves the combinational spares and their tie nets alone. The
# flip-flops stay free for the tree builder.
set_dont_touch [lmap inst $spare_cells {get_cells [$inst getName]}]
foreach net $tie_nets {
  set_dont_touch [get_nets $net]
}

set spare_count [expr {[llength $spare_cells] + [llength $spare_flops]}]
puts [format "spares: %d clusters at %.1f um pitch, %d grid points without room, %d cells, %d flip-flops" \
  $cluster $spare_pitch $dropped $spare_count [llength $spare_flops]]
