# ---------------------------------------------------------------------------
# check.tcl    Over-core, channel-edge and link pair checks
# ---------------------------------------------------------------------------

set array_dir $::env(ARRAY_DIR)
set input     [expr {[info exists ::env(ARRAY_CHECK_DB)] ? $::env(ARRAY_CHECK_DB) : "$array_dir/route.odb"}]
set out_dir   [expr {[info exists ::env(ARRAY_CHECK_DIR)] ? $::env(ARRAY_CHECK_DIR) : "$array_dir/check"}]
file mkdir $out_dir

read_db $input
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# ---------------------------------------------------------------------------
# Cores and their abstract
# ---------------------------------------------------------------------------

set keepout [expr {round(30.0 * $dbu)}]
set edge_band [expr {round(1.0 * $dbu)}]
set checked_layers {M1 M2 M3 M4 M5 M6 M7}

set cores {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core_(\d+)_(\d+)$} [$inst getName] -> row col]} {
    dict set cores [$inst getName] [list $row $col $inst]
  }
}
if {[dict size $cores] == 0} {
  error "no cores in $input"
}
set master [[lindex [dict get $cores [lindex [dict keys $cores] 0]] 2] getMaster]
set core_width  [$master getWidth]
set core_height [$master getHeight]
foreach name [dict keys $cores] {
  set inst [lindex [dict get $cores $name] 2]
  if {[$inst getOrient] ne "R0" || [$inst getMaster] ne $master} {
    error "$name is not an R0 nc_core"
  }
}

# Obstruction and pin rectangles of the abstract, per layer, relative to
# the core's origin
set abstract_rects {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    dict lappend abstract_rects [$layer getName] [list obs "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        dict lappend abstract_rects [$layer getName] [list pin [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Least spacing of each checked layer, from the technology
set min_spacing {}
foreach name $checked_layers {
  set layer [$tech findLayer $name]
  dict set min_spacing $name [$layer getSpacing]
}

# ---------------------------------------------------------------------------
# Routed shapes
# ---------------------------------------------------------------------------
# Every shape of every signal net's wire, with vias split into their metal
# boxes, as {net layer x1 y1 x2 y2}.

set shapes {}
set shape_count 0
set itr   [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    incr shape_count
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set origin_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set origin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set bbox [$via getBBox]
      set origin_x [expr {$origin_x - ([$bbox xMin] + [$bbox xMax]) / 2}]
      set origin_y [expr {$origin_y - ([$bbox yMin] + [$bbox yMax]) / 2}]
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[[$box getTechLayer] getType] ne "ROUTING"} {
          continue
        }
        lappend shapes [list [$net getName] $layer via \
          [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
          [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
      }
    } else {
      lappend shapes [list [$net getName] [[$shape getTechLayer] getName] wire \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
puts "check: [llength $shapes] metal boxes from $shape_count wire shapes"
if {$shape_count == 0} {
  error "no routed wire in $input"
}

# Cores by location, for lookup of the core under a shape
set core_at {}
dict for {name entry} $cores {
  lassign [[lindex $entry 2] getLocation] x y
  dict set core_at $name [list $x $y [expr {$x + $core_width}] [expr {$y + $core_height}]]
}
set core_columns {}
dict for {name box} $core_at {
  dict lappend core_columns [lindex $box 0] $name
}

proc cores_near {x1 x2} {
  set found {}
  dict for {x names} $::core_columns {
    if {$x2 > $x - $::edge_band && $x1 < $x + $::core_width + $::edge_band} {
      lappend found {*}$names
    }
  }
  return $found
}

# Pins of a core on a net, per layer, in die coordinates
proc net_pin_rects {core net layer} {
  set inst [lindex [dict get $::cores $core] 2]
  lassign [$inst getLocation] origin_x origin_y
  set rects {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
          lappend rects [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
            [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
        }
      }
    }
  }
  return $rects
}

proc inside_any {x1 y1 x2 y2 rects} {
  foreach rect $rects {
    lassign $rect rx1 ry1 rx2 ry2
    if {$x1 >= $rx1 && $y1 >= $ry1 && $x2 <= $rx2 && $y2 <= $ry2} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Over-core check
# ---------------------------------------------------------------------------
# A chip shape on M1 to M7 may lie inside a core's outline only within the
# core's keep-out, or within a pin of the core on the same net and layer.

set over_core {}
set edge_shapes {}
foreach item $shapes {
  lassign $item net layer kind x1 y1 x2 y2
  if {[lsearch -exact $::checked_layers $layer] < 0} {
    continue
  }
  foreach core [cores_near $x1 $x2] {
    lassign [dict get $core_at $core] cx1 cy1 cx2 cy2
    if {$x2 <= $cx1 - $edge_band || $x1 >= $cx2 + $edge_band || $y2 <= $cy1 - $edge_band || $y1 >= $cy2 + $edge_band} {
      continue
    }
    lappend edge_shapes [list $core $item]
    set ix1 [expr {max($x1, $cx1)}]
    set iy1 [expr {max($y1, $cy1)}]
    set ix2 [expr {min($x2, $cx2)}]
    set iy2 [expr {min($y2, $cy2)}]
    if {$ix1 >= $ix2 || $iy1 >= $iy2} {
      continue
    }
    if {$ix2 <= $cx1 + $keepout && $iy2 <= $cy1 + $keepout} {
      continue
    }
    if {[inside_any $ix1 $iy1 $ix2 $iy2 [net_pin_rects $core $net $layer]]} {
      continue
    }
    lappend over_core [dict create core $core net $net layer $layer kind $kind \
      box [list [microns $ix1] [microns $iy1] [microns $ix2] [microns $iy2]]]
  }
}
puts "check: over-core shapes [llength $over_core]"

# ---------------------------------------------------------------------------
# Channel-edge spacing
# ---------------------------------------------------------------------------
# Every chip shape within 1 um of a core is measured against the
# abstract's obstructions and the pins of other nets on its layer. It must
# keep the layer's least spacing, and may touch only pins of its own net.

set edge_faults {}
set edge_checked 0

# Parts of a box outside a core's outline; the parts inside are the
# over-core check's
proc outside_parts {x1 y1 x2 y2 cx1 cy1 cx2 cy2} {
  if {$x2 <= $cx1 || $x1 >= $cx2 || $y2 <= $cy1 || $y1 >= $cy2} {
    return [list [list $x1 $y1 $x2 $y2]]
  }
  set parts {}
  if {$y1 < $cy1} { lappend parts [list $x1 $y1 $x2 $cy1] }
  if {$y2 > $cy2} { lappend parts [list $x1 $cy2 $x2 $y2] }
  set low  [expr {max($y1, $cy1)}]
  set high [expr {min($y2, $cy2)}]
  if {$x1 < $cx1} { lappend parts [list $x1 $low $cx1 $high] }
  if {$x2 > $cx2} { lappend parts [list $cx2 $low $x2 $high] }
  return $parts
}

foreach entry $edge_shapes {
  lassign $entry core item
  lassign $item net layer kind sx1 sy1 sx2 sy2
  if {![dict exists $abstract_rects $layer]} {
    continue
  }
  lassign [dict get $core_at $core] cx1 cy1 cx2 cy2
  set spacing [dict get $min_spacing $layer]
  set inst [lindex [dict get $cores $core] 2]
  incr edge_checked
  foreach part [outside_parts $sx1 $sy1 $sx2 $sy2 $cx1 $cy1 $cx2 $cy2] {
    lassign $part x1 y1 x2 y2
    set rx1 [expr {$x1 - $cx1}]
    set ry1 [expr {$y1 - $cy1}]
    set rx2 [expr {$x2 - $cx1}]
    set ry2 [expr {$y2 - $cy1}]
    foreach rect [dict get $abstract_rects $layer] {
      lassign $rect type pin ox1 oy1 ox2 oy2
      set dx [expr {max(0, max($ox1 - $rx2, $rx1 - $ox2))}]
      set dy [expr {max(0, max($oy1 - $ry2, $ry1 - $oy2))}]
      if {$dx >= $spacing || $dy >= $spacing} {
        continue
      }
      # A shape may touch a pin of its own net, and the pin's column of
      # the outline, where the pin meets the core's own metal
      if {$type eq "pin"} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net} {
          continue
        }
      }
      set distance [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
      if {$distance >= $spacing} {
        continue
      }
      lappend edge_faults [dict create core $core net $net layer $layer kind $kind against $type pin $pin \
        distance [microns $distance] limit [microns $spacing] \
        box [list [microns $x1] [microns $y1] [microns $x2] [microns $y2]]]
    }
  }
}
puts "check: channel-edge shapes $edge_checked, spacing faults [llength $edge_faults]"

# ---------------------------------------------------------------------------
# Link pairs
# ---------------------------------------------------------------------------

proc pin_box {inst pin} {
  lassign [$inst getLocation] origin_x origin_y
  set mterm [[$inst getMaster] findMTerm $pin]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] \
        [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
        [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
    }
  }
  if {[llength $boxes] != 1} {
    error "pin $pin of [$inst getName] has [llength $boxes] shapes"
  }
  return [lindex $boxes 0]
}

set east_west_pass 0
set east_west_faults {}
set north_south_pass 0
set north_south_faults {}
set link_nets 0
set tied_inputs 0
foreach net [$block getNets] {
  set link_terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $cores [$inst getName]] && [regexp {^mesh_([nesw])_} [[$iterm getMTerm] getName] -> side]} {
      lappend link_terms [list $side $inst [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $link_terms] == 0} {
    continue
  }
  if {[llength $link_terms] == 1 && [llength [$net getITerms]] == 2} {
    set other ""
    foreach iterm [$net getITerms] {
      if {![dict exists $cores [[$iterm getInst] getName]]} {
        set other $iterm
      }
    }
    if {$other ne "" && [[[$other getInst] getMaster] getName] eq "TIELOx1_ASAP7_75t_R"} {
      incr tied_inputs
      continue
    }
  }
  if {[llength $link_terms] != 2 || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    lappend east_west_faults [dict create net [$net getName] fault "link net has [llength [$net getITerms]] pins"]
    continue
  }
  incr link_nets
  set sides [lsort [list [lindex $link_terms 0 0] [lindex $link_terms 1 0]]]
  set ordered [lsort -index 0 $link_terms]

  if {$sides eq {e w}} {
    # Abutment: the east pin's outer edge meets the west pin's outer edge
    lassign [pin_box [lindex $ordered 0 1] [lindex $ordered 0 2]] east_layer ex1 ey1 ex2 ey2
    lassign [pin_box [lindex $ordered 1 1] [lindex $ordered 1 2]] west_layer wx1 wy1 wx2 wy2
    if {$east_layer eq $west_layer && $ex2 == $wx1 && $ey1 == $wy1 && $ey2 == $wy2} {
      incr east_west_pass
    } else {
      lappend east_west_faults [dict create net [$net getName] fault "pins do not meet" \
        east [list $east_layer [microns $ex1] [microns $ey1] [microns $ex2] [microns $ey2]] \
        west [list $west_layer [microns $wx1] [microns $wy1] [microns $wx2] [microns $wy2]]]
    }
  } elseif {$sides eq {n s}} {
    # Wire: straight M7 at the pins' x, covering the gap from pin to pin
    lassign [pin_box [lindex $ordered 0 1] [lindex $ordered 0 2]] low_layer lx1 ly1 lx2 ly2
    lassign [pin_box [lindex $ordered 1 1] [lindex $ordered 1 2]] high_layer hx1 hy1 hx2 hy2
    set fault ""
    if {$low_layer ne "M7" || $high_layer ne "M7" || $lx1 != $hx1 || $lx2 != $hx2} {
      set fault "pins differ in layer or x"
    }
    set wire [$net getWire]
    if {$fault eq "" && $wire eq "NULL"} {
      set fault "no wire"
    }
    if {$fault eq ""} {
      set spans {}
      $itr begin $wire
      while {[$itr next $shape]} {
        if {[$shape isVia]} {
          set fault "wire holds a via"
          break
        }
        if {[[$shape getTechLayer] getName] ne "M7"} {
          set fault "wire leaves M7"
          break
        }
        if {([$shape xMin] + [$shape xMax]) != ($lx1 + $lx2)} {
          set fault "wire off the pins' x"
          break
        }
        lappend spans [list [$shape yMin] [$shape yMax]]
      }
      if {$fault eq ""} {
        set reach $ly2
        foreach span [lsort -integer -index 0 $spans] {
          lassign $span low high
          if {$low <= $reach} {
            set reach [expr {max($reach, $high)}]
          }
        }
        if {$reach < $hy1} {
          set fault "wire does not reach from pin to pin"
        }
      }
    }
    if {$fault eq ""} {
      incr north_south_pass
    } else {
      lappend north_south_faults [dict create net [$net getName] fault $fault]
    }
  } else {
    lappend east_west_faults [dict create net [$net getName] fault "link joins sides $sides"]
  }
}
puts "check: link nets $link_nets, east-west by abutment $east_west_pass, north-south by wire $north_south_pass, tied inputs $tied_inputs"

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set rows 0
set cols 0
dict for {name entry} $cores {
  set rows [expr {max($rows, [lindex $entry 0] + 1)}]
  set cols [expr {max($cols, [lindex $entry 1] + 1)}]
}
set link_width 38
set expected_east_west   [expr {$rows * ($cols - 1) * 2 * $link_width}]
set expected_north_south [expr {($rows - 1) * $cols * 2 * $link_width}]
set expected_tied        [expr {2 * ($rows + $cols) * $link_width}]

set passed [expr {[llength $over_core] == 0 && [llength $edge_faults] == 0
  && [llength $east_west_faults] == 0 && [llength $north_south_faults] == 0
  && $east_west_pass == $expected_east_west && $north_south_pass == $expected_north_south
  && $tied_inputs == $expected_tied}]

proc json_value {value} {
  if {[string is double -strict $value]} {
    return $value
  }
  return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

proc json_list {items} {
  set entries {}
  foreach item [lrange $items 0 199] {
    set fields {}
    dict for {key value} $item {
      if {[llength $value] > 1 && ![string is double -strict $value]} {
        lappend fields "\"$key\": \[[join [lmap part $value {json_value $part}] {, }]\]"
      } else {
        lappend fields "\"$key\": [json_value $value]"
      }
    }
    lappend entries "    {[join $fields {, }]}"
  }
  return "\[\n[join $entries ",\n"]\n  \]"
}

set handle [open $out_dir/check.json w]
puts $handle "{"
puts $handle "  \"input\": \"$input\","
puts $handle "  \"passed\": [expr {$passed ? "true" : "false"}],"
puts $handle "  \"wire_shapes\": $shape_count,"
puts $handle "  \"over_core\": {\"count\": [llength $over_core], \"first\": [json_list $over_core]},"
puts $handle "  \"channel_edge\": {\"shapes\": $edge_checked, \"faults\": [llength $edge_faults], \"first\": [json_list $edge_faults]},"
puts $handle "  \"east_west\": {\"expected\": $expected_east_west, \"abutted\": $east_west_pass, \"faults\": [llength $east_west_faults], \"first\": [json_list $east_west_faults]},"
puts $handle "  \"north_south\": {\"expected\": $expected_north_south, \"wired\": $north_south_pass, \"faults\": [llength $north_south_faults], \"first\": [json_list $north_south_faults]},"
puts $handle "  \"tied_inputs\": {\"expected\": $expected_tied, \"tied\": $tied_inputs}"
puts $handle "}"
close $handle

set handle [open $out_dir/check.txt w]
puts $handle "Array checks on $input"
puts $handle ""
puts $handle [format "%-36s %10s %10s" Check Count Result]
puts $handle [format "%-36s %10d %10s" "Chip shapes over a core (M1-M7)" [llength $over_core] [expr {[llength $over_core] ? "FAIL" : "pass"}]]
puts $handle [format "%-36s %10d %10s" "Shapes within 1 um of a core" $edge_checked ""]
puts $handle [format "%-36s %10d %10s" "Channel-edge spacing faults" [llength $edge_faults] [expr {[llength $edge_faults] ? "FAIL" : "pass"}]]
puts $handle [format "%-36s %4d of %3d %10s" "East-west pairs by abutment" $east_west_pass $expected_east_west \
  [expr {$east_west_pass == $expected_east_west && [llength $east_west_faults] == 0 ? "pass" : "FAIL"}]]
puts $handle [format "%-36s %4d of %3d %10s" "North-south pairs by M7 wire" $north_south_pass $expected_north_south \
  [expr {$north_south_pass == $expected_north_south && [llength $north_south_faults] == 0 ? "pass" : "FAIL"}]]
puts $handle [format "%-36s %4d of %3d %10s" "Edge link inputs on a tie cell" $tied_inputs $expected_tied \
  [expr {$tied_inputs == $expected_tied ? "pass" : "FAIL"}]]
foreach {title items} [list "Over-core shapes" $over_core "Channel-edge faults" $edge_faults \
    "East-west faults" $east_west_faults "North-south faults" $north_south_faults] {
  if {[llength $items] == 0} {
    continue
  }
  puts $handle ""
  puts $handle "$title (first 20 of [llength $items])"
  foreach item [lrange $items 0 19] {
    puts $handle "  $item"
  }
}
puts $handle ""
puts $handle "Result: [expr {$passed ? "PASS" : "FAIL"}]"
close $handle

puts "check: [expr {$passed ? "PASS" : "FAIL"}], see $out_dir/check.txt"
if {!$passed} {
  exit 1
}
