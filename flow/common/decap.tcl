# ---------------------------------------------------------------------------
# decap.tcl    Decap cells in the free sites of every window
# ---------------------------------------------------------------------------
# Sourced by cts.tcl once the tree is built and repaired, which sets
# decap_reserve. In each gap of a row, decap cells take at most the share
# 1 - decap_reserve of its sites, from its left end, and the rest stays
# free for the repairs of the later stages. Each decap takes the threshold
# flavour of the cell on its left.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set decap_sizes {10 6 4 2 1}

# Decap masters by flavour, widest first, with their widths in sites
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set decap_masters {}
foreach flavour {R L SL} {
  set list {}
  foreach size $decap_sizes {
    set master [$db findMaster DECAPx${size}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "decap: no DECAPx${size}_ASAP7_75t_$flavour"
    }
    lappend list [list [expr {[$master getWidth] / $site_width}] $master]
  }
  dict set decap_masters $flavour $list
}

# Region boxes: link register regions stay free of decap, since their
# registers and delay cells are repaired in place. A decap inside another
# region joins its group, or the legalizer moves it out.
set region_boxes {}
foreach region [$block getRegions] {
  set group [$block findGroup [$region getName]]
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$region getName] $group]
  }
}

proc region_at {x y} {
  foreach entry $::region_boxes {
    lassign $entry x0 y0 x1 y1 name group
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return [list $name $group]
    }
  }
  return {}
}

# ---------------------------------------------------------------------------
# Occupied spans of every row
# ---------------------------------------------------------------------------

set rows [$block getRows]
set row_height [[[lindex $rows 0] getBBox] dy]
set row_base [[[lindex $rows 0] getBBox] yMin]
foreach row $rows {
  set row_base [expr {min($row_base, [[$row getBBox] yMin])}]
}

# Spans keyed by row index, each with the flavour of its cell
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set flavour ""
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour
  set first [expr {int(floor(double([$box yMin] - $row_base) / $row_height))}]
  set last  [expr {int(ceil(double([$box yMax] - $row_base) / $row_height)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend occupied $index [list [$box xMin] [$box xMax] $flavour]
  }
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

set count 0
set decap_sites 0
set free_sites 0
foreach row $rows {
  set box [$row getBBox]
  set y [$box yMin]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set index [expr {($y - $row_base) / $row_height}]
  set spans {}
  if {[dict exists $occupied $index]} {
    foreach span [dict get $occupied $index] {
      if {[lindex $span 1] > $row_x0 && [lindex $span 0] < $row_x1} {
        lappend spans $span
      }
    }
  }
  set spans [lsort -integer -index 0 $spans]
  lappend spans [list $row_x1 $row_x1 ""]

  set cursor $row_x0
  set left_flavour ""
  foreach span $spans {
    lassign $span x0 x1 flavour
    set region [region_at $cursor $y]
    if {$x0 > $cursor && ![string match link_* [lindex $region 0]]} {
      set gap [expr {($x0 - $cursor) / $site_width}]
      incr free_sites $gap
      set budget [expr {int(floor((1.0 - $decap_reserve) * $gap))}]
      set use [expr {$left_flavour ne "" ? $left_flavour : ($flavour ne "" ? $flavour : "R")}]
      set x $cursor
      foreach entry [dict get $decap_masters $use] {
        lassign $entry width master
        while {$budget >= $width} {
          set end [expr {$x + $width * $site_width - 1}]
          if {[region_at $end $y] ne $region} {
            break
          }
          set inst [odb::dbInst_create $block $master "decap_$count"]
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          if {$region ne ""} {
            [lindex $region 1] addInst $inst
          }
          set x [expr {$x + $width * $site_width}]
          incr budget -$width
          incr decap_sites $width
          incr count
        }
      }
    }
    if {$x1 > $cursor} {
      set cursor $x1
      set left_flavour $flavour
    }
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

puts [format "decap: %d cells on %d of %d free sites (%.1f%%), %.0f%% of each gap kept free" \
  $count $decap_sites $free_sites [expr {100.0 * $decap_sites / max($free_sites, 1)}] [expr {100 * $decap_reserve}]]
