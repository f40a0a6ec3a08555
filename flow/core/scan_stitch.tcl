# ---------------------------------------------------------------------------
# scan_stitch.tcl    Core scan chains through the tile segments
# ---------------------------------------------------------------------------
# Sourced by place.tcl after a first global placement. Chains 0 to 14 run on
# clk and chain 15 on cfg_clk. Every chain passes exactly one of the 16 tile
# segments (tile pins scan_in[k] to scan_out[k]). The cfg_clk chain takes
# the cfg_clk flip-flops first, then a lockup latch on cfg_clk, then its
# tile segment, so the clock changes only behind the latch. Every chain
# ends on clk and leaves through a latch on clk. SDFH has only QN, so every
# flip-flop stage inverts.
#
# The scan ports sit together on the south edge, so the clk chains fan out
# from there: each takes a sector of the die as seen from the ports, runs
# out along one half of it and back along the other, and so starts and ends
# near its ports.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set clk_chains   15
set cfg_chain    15
set lockup_cell  DLLx1_ASAP7_75t_L
set lockup_name  scan_lockup
set end_latch_name scan_out_latch
set port_buffer_cell BUFx2_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Flip-flops and tile segments
# ---------------------------------------------------------------------------

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count != $clk_chains + 1} {
  error "core has $chain_count scan inputs, expected [expr {$clk_chains + 1}]"
}

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

set clk_flops [scan_flops clk]
set cfg_flops [scan_flops cfg_clk]

set flop_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_total
  }
}
set unclocked [expr {$flop_total - [llength $clk_flops] - [llength $cfg_flops]}]
if {$unclocked != 0} {
  error "$unclocked scan flip-flops are on neither clk nor cfg_clk"
}

set segments {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  for {set bit 0} {[$inst findITerm "scan_in\[$bit\]"] ne "NULL"} {incr bit} {
    lappend segments [list $inst $bit]
  }
}
if {[llength $segments] != $chain_count} {
  error "[llength $segments] tile segments for $chain_count chains"
}

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

# Instances keyed by angle and distance as seen from a point
proc polar {insts origin_x origin_y} {
  lmap inst $insts {
    lassign [$inst getLocation] x y
    set dx [expr {$x - $origin_x}]
    set dy [expr {$y - $origin_y}]
    list [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}] $inst
  }
}

# Greedy nearest-neighbour tour from a point
proc tour {insts from_x from_y} {
  set order {}
  while {[llength $insts] > 0} {
    set best {}
    set index 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $index]
      }
      incr index
    }
    set index [lindex $best 1]
    set inst [lindex $insts $index]
    lappend order $inst
    set insts [lreplace $insts $index $index]
    lassign [$inst getLocation] from_x from_y
  }
  return $order
}

proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc segment_input {segment} {
  lassign $segment inst bit
  return [$inst findITerm "scan_in\[$bit\]"]
}

proc segment_name {segment} {
  lassign $segment inst bit
  return "[$inst getName]/scan_in\[$bit\]"
}

# Nearest flip-flop of a chain to a segment input: {distance index}
proc nearest_stage {segment stages} {
  lassign [[segment_input $segment] getAvgXY] found sx sy
  set best {}
  set index 0
  foreach stage $stages {
    lassign [$stage getLocation] x y
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $index]
    }
    incr index
  }
  return $best
}

# Net on a port or pin, made where there is none
proc net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# Tie cell left driving nothing once the chains take its loads. Synthesis
# may have put a port buffer behind the tie, which goes first.
proc drop_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    return
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  set master [[$driver getMaster] getName]
  if {[string match TIE* $master]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  } elseif {[string match BUF* $master]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    drop_tie $input
  }
}

# First stage of a two-flop synchronizer (register meta of nc_sync2 and
# nc_reset_sync), which must never drive a scan output
proc synchronizer_first {stage} {
  expr {[llength $stage] == 1 && [regexp {(^|[./])meta(\$|$)} [$stage getName]]}
}

# ---------------------------------------------------------------------------
# Chain contents
# ---------------------------------------------------------------------------

set origin_x 0
set origin_y 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    lassign [port_centre $name] x y
    set origin_x [expr {$origin_x + $x / (2.0 * $chain_count)}]
    set origin_y [expr {$origin_y + $y / (2.0 * $chain_count)}]
  }
}

# cfg_clk chain: the tile segment whose output is nearest the ports, so the
# chain leaves the tile straight for scan_out, and the flip-flops in a tour
# from scan_in
set best {}
foreach segment $segments {
  lassign $segment inst bit
  lassign [[$inst findITerm "scan_out\[$bit\]"] getAvgXY] found x y
  set distance [expr {abs($x - $origin_x) + abs($y - $origin_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $segment]
  }
}
set cfg_segment [lindex $best 1]
set segments [lsearch -all -inline -not -exact $segments $cfg_segment]
lassign [port_centre "scan_in\[$cfg_chain\]"] x y
set cfg_stages [tour $cfg_flops $x $y]

# clk chains: equal sectors by angle, each out by distance along its first
# half and back along its second
set sorted [lsort -real -index 0 [polar $clk_flops $origin_x $origin_y]]
set total [llength $sorted]
set chain_stages {}
for {set part 0} {$part < $clk_chains} {incr part} {
  set first [expr {$part * $total / $clk_chains}]
  set last  [expr {($part + 1) * $total / $clk_chains - 1}]
  set middle [expr {($first + $last + 1) / 2}]
  set out  [lsort -real -increasing -index 1 [lrange $sorted $first [expr {$middle - 1}]]]
  set back [lsort -real -decreasing -index 1 [lrange $sorted $middle $last]]
  lappend chain_stages [lmap item [concat $out $back] {lindex $item 2}]
}

# Each remaining segment goes to one clk chain, closest pairs first, and is
# spliced in behind the chain's flip-flop nearest to its input
set pairs {}
for {set part 0} {$part < $clk_chains} {incr part} {
  foreach segment $segments {
    lassign [nearest_stage $segment [lindex $chain_stages $part]] distance index
    lappend pairs [list $distance $part $segment $index]
  }
}
set taken_parts {}
set taken_segments {}
set splice {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance part segment index
  if {$part in $taken_parts || $segment in $taken_segments} {
    continue
  }
  lappend taken_parts $part
  lappend taken_segments $segment
  dict set splice $part [list $segment $index]
}

set chains {}
for {set part 0} {$part < $clk_chains} {incr part} {
  lassign [dict get $splice $part] segment index
  set stages [linsert [lindex $chain_stages $part] [expr {$index + 1}] $segment]

  # A synchronizer's first stage must not end the chain, so the last other
  # stage moves to the end
  set last [llength $stages]
  while {[synchronizer_first [lindex $stages [incr last -1]]]} {}
  set stages [concat [lreplace $stages $last $last] [list [lindex $stages $last]]]
  dict set chains $part [list clk $stages]
}
# The lockup latch takes the chain's last cfg_clk stage as the clk chains'
# ends do, so a synchronizer's first stage does not stand there either
set last [llength $cfg_stages]
while {[synchronizer_first [lindex $cfg_stages [incr last -1]]]} {}
set cfg_stages [concat [lreplace $cfg_stages $last $last] [list [lindex $cfg_stages $last]]]
dict set chains $cfg_chain [list cfg_clk [concat $cfg_stages [list latch $cfg_segment]]]

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

dict for {chain content} $chains {
  lassign $content clock stages
  set previous [net_of [$block findBTerm "scan_in\[$chain\]"] "scan_in\[$chain\]"]
  set flops 0
  set last_flop {}

  foreach stage $stages {
    if {$stage eq "latch"} {
      # Lockup latch, open while cfg_clk is low, placed by the last flip-flop
      set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "${lockup_name}_$chain"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$block findBTerm $clock] getNet]
      set previous [odb::dbNet_create $block "${lockup_name}_${chain}_q"]
      [$latch findITerm Q] connect $previous
      lassign [$last_flop getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
    } elseif {[llength $stage] == 2} {
      lassign $stage inst bit
      set input [$inst findITerm "scan_in\[$bit\]"]
      set tied [$input getNet]
      $input disconnect
      drop_tie $tied
      $input connect $previous
      set previous [net_of [$inst findITerm "scan_out\[$bit\]"] "[$inst getName]_scan_out_$bit"]
      set segment_text [segment_name $stage]
    } else {
      [$stage findITerm SI] connect $previous
      set previous [[$stage findITerm QN] getNet]
      set last_flop $stage
      incr flops
    }
  }

  # The chain ends in a latch on clk that opens on the falling edge, by
  # its port. scan_out then holds for half a shift period after the edge,
  # which keeps the next core's hold over the neighbour offset of the links.
  set out [$block findBTerm "scan_out\[$chain\]"]
  set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "${end_latch_name}_$chain"]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$block findBTerm clk] getNet]
  set previous [odb::dbNet_create $block "${end_latch_name}_${chain}_q"]
  [$latch findITerm Q] connect $previous
  lassign [port_centre "scan_out\[$chain\]"] x y
  $latch setLocation $x [expr {$y + round(1.0 * $dbu)}]
  $latch setPlacementStatus PLACED

  # A port buffer between the latch and the pin, as every port has one
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_cell] "port_buffer_scan_out_${chain}"]
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block "${end_latch_name}_${chain}_out"]
  [$buffer findITerm Y] connect $previous
  $buffer setLocation $x [expr {$y + round(0.5 * $dbu)}]
  $buffer setPlacementStatus PLACED

  # Where the pin lies in a placement region, the latch and the buffer join
  # it. Outside it they were pushed out to its edge, and the buffer once 48 um
  # away from its latch.
  set joined 0
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {!$joined && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set group [lindex [$region getGroups] 0]
        $group addInst $latch
        $group addInst $buffer
        set joined 1
      }
    }
  }

  # The scan output leaves the tie of the netlist for the port buffer
  set tied [$out getNet]
  $out disconnect
  drop_tie $tied
  $out connect $previous

  puts [format "scan chain %2d: %-7s %4d flip-flops, segment %s" $chain $clock $flops $segment_text]
}
