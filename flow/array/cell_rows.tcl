# ---------------------------------------------------------------------------
# cell_rows.tcl    Rows and places of the array's own cells
# ---------------------------------------------------------------------------
# Sourced by floorplan.tcl after clock_tree.tcl, scan_repeaters.tcl and
# broadcast_repeaters.tcl, which list their cells in array_cells.

# A cell in a channel takes the free row nearest the channel's middle,
# away from the rows that touch a core. A cell in a margin takes the free
# row nearest its place, outside the tie rows and the margin's M8 straps
# beside them. A row in a channel reaches 3.5 um past its cells on either
# side, so both rails meet an M9 strap of their own net.

set row_reach 3.5
set row_clear 0.3
set strap_clear 0.3
array unset occupied

# ---------------------------------------------------------------------------
# Straps and link wires
# ---------------------------------------------------------------------------
# Straps of the core and the margins whose via stacks land on the rails,
# and the x ranges of the north-south link wires, which a row's stacks
# must clear on M7

set core_master [[ord::get_db] findMaster nc_core]
set strap_offsets {}
set supply_offsets {}
set ns_link_low  ""
set ns_link_high ""
foreach mterm [$core_master getMTerms] {
  set name [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {$name in {VDD VSS} && [$layer getName] eq "M9" && [$box dy] == [$core_master getHeight]} {
        lappend strap_offsets [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        dict lappend supply_offsets $name [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      } elseif {[regexp {^mesh_[ns]_} $name]} {
        set low  [microns [$box xMin]]
        set high [microns [$box xMax]]
        set ns_link_low  [expr {$ns_link_low eq "" ? $low : min($ns_link_low, $low)}]
        set ns_link_high [expr {$ns_link_high eq "" ? $high : max($ns_link_high, $high)}]
      }
    }
  }
}
set strap_offsets [lsort -real -unique $strap_offsets]
set straps {}
for {set col 0} {$col < $cols} {incr col} {
  foreach offset $strap_offsets {
    lappend straps [expr {[core_x $col] + $offset}]
  }
}
foreach {supply first} {VDD 3.2 VSS 6.0} {
  for {set x $first} {$x < $margin} {set x [expr {$x + $strap_pitch}]} {
    lappend straps $x [expr {$die_width - $margin + $x}]
  }
}

set supply_straps {}
for {set col 0} {$col < $cols} {incr col} {
  foreach supply {VDD VSS} {
    foreach offset [dict get $supply_offsets $supply] {
      dict lappend supply_straps $supply [expr {[core_x $col] + $offset}]
    }
  }
}

# A row in a channel must reach a strap of each supply, which near a core
# edge, where two straps of one net stand 10.8 um apart, it may not. The
# stack needs 0.2 um of rail beyond the strap, and the row's ends move
# inwards by up to a site onto the site grid.
proc reaches_both {low high} {
  foreach supply {VDD VSS} {
    set found 0
    foreach x [dict get $::supply_straps $supply] {
      if {$x > $low + 0.3 && $x < $high - 0.3} {
        set found 1
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

proc row_free {index low high} {
  if {![info exists ::occupied($index)]} {
    return 1
  }
  foreach span $::occupied($index) {
    lassign $span other_low other_high
    if {$low < $other_high + $::row_clear && $high > $other_low - $::row_clear} {
      return 0
    }
  }
  return 1
}

proc clear_of_straps {low high} {
  foreach x $::straps {
    if {$x > $low - $::strap_clear && $x < $high + $::strap_clear} {
      return 0
    }
  }
  return 1
}

proc clear_of_links {low high} {
  for {set col 0} {$col < $::cols} {incr col} {
    set x [core_x $col]
    if {$low < $x + $::ns_link_high + 0.5 && $high > $x + $::ns_link_low - 0.5} {
      return 0
    }
  }
  return 1
}

proc margin_blocked {y} {
  for {set row 0} {$row < $::rows} {incr row} {
    set low  [expr {[core_y $row] + $::side_low - 7.0}]
    set high [expr {[core_y $row] + $::side_high + 7.0}]
    if {$y > $low && $y < $high} {
      return 1
    }
  }
  return 0
}

# Nearest site from x, either way, that keeps the cell clear of the strap
# stacks and, in a channel, keeps its row clear of the link wires
proc free_site {x width lowest highest channel} {
  set base [expr {round(($x - $width / 2) / $::site_width)}]
  for {set step 0} {$step < 2000} {incr step} {
    foreach sign {1 -1} {
      set low  [expr {($base + $sign * $step) * $::site_width}]
      set high [expr {$low + $width}]
      if {$low < $lowest || $high > $highest || ![clear_of_straps $low $high]} {
        continue
      }
      if {$channel && (![clear_of_links [expr {$low - $::row_reach}] [expr {$high + $::row_reach}]]
                       || ![reaches_both [expr {$low - $::row_reach}] [expr {$high + $::row_reach}]])} {
        continue
      }
      return $low
    }
  }
  error "no site for a cell near x = $x"
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set row_spans {}
foreach cell $array_cells {
  lassign $cell inst x y place
  set width [microns [[$inst getMaster] getWidth]]
  set target [expr {int(floor($y / $row_height))}]
  set chosen ""
  if {$place in {west east}} {
    set left  [expr {$place eq "west" ? $margin_gap : $die_width - $margin + $margin_gap}]
    set right [expr {$left + $margin - 2 * $margin_gap}]
    set x [free_site [expr {($left + $right) / 2.0}] $width $left $right 0]
    set low $x
    set high [expr {$x + $width}]
    for {set step 0} {$step < 400 && $chosen eq ""} {incr step} {
      foreach index [list [expr {$target - $step}] [expr {$target + $step}]] {
        set bottom [expr {$index * $row_height}]
        if {$chosen eq "" && $index >= 2 && ![margin_blocked $bottom] && ![margin_blocked [expr {$bottom + $row_height}]]
            && [row_free $index $low $high]} {
          set chosen $index
        }
      }
    }
    set span [list $left $right]
  } else {
    # Where every row is taken at x, the cell moves along the channel
    regexp {channel_(\d+)} $place -> row
    set first [expr {int(round(([core_y $row] - $channel) / $row_height)) + 2}]
    set last  [expr {int(round([core_y $row] / $row_height)) - 3}]
    set middle [expr {($first + $last) / 2}]
    set wanted $x
    for {set move 0} {$move < 400 && $chosen eq ""} {incr move} {
      set along [expr {($move % 2 == 0 ? 1 : -1) * (($move + 1) / 2) * ($width + $row_clear)}]
      set x [free_site [expr {$wanted + $along}] $width [expr {$margin + $row_reach}] \
        [expr {$die_width - $margin - $row_reach}] 1]
      set low  $x
      set high [expr {$x + $width}]
      for {set step 0} {$step <= $last - $first && $chosen eq ""} {incr step} {
        foreach index [list [expr {$middle - $step}] [expr {$middle + $step + 1}]] {
          if {$chosen eq "" && $index >= $first && $index <= $last && [row_free $index $low $high]} {
            set chosen $index
          }
        }
      }
    }
    set span [list [expr {$low - $row_reach}] [expr {$high + $row_reach}]]
  }
  if {$chosen eq ""} {
    error "no free row for [$inst getName]"
  }
  lappend occupied($chosen) [list $low $high]
  dict lappend row_spans $chosen $span
  $inst setOrient [expr {$chosen % 2 == 0 ? "R0" : "MX"}]
  $inst setLocation [to_dbu $x] [to_dbu [expr {$chosen * $row_height}]]
  $inst setPlacementStatus FIRM
}

# Overlapping spans of a row are merged before the rows are made
set cell_rows 0
dict for {index spans} $row_spans {
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1] + 0.2} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  foreach span $merged {
    lassign $span low high
    set bottom [expr {$index * $row_height}]
    add_rows $low $high $bottom [expr {$bottom + $row_height}]
    incr cell_rows
  }
}
puts "array: [llength $array_cells] cells of the trees, pipelines and repeaters in $cell_rows rows"
