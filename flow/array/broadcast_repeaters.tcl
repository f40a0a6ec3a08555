# ---------------------------------------------------------------------------
# broadcast_repeaters.tcl    Trees of the broadcast nets, repeaters of own wires
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Shared nets
# ---------------------------------------------------------------------------
# cfg_rst_n, scan_en, reg_we, reg_addr and reg_wdata each reach all 64
# cores through a balanced tree of the clock trees' form, from an array pin
# on the west edge below that of cfg_clk: a spine in the west margin, an
# entry buffer per channel and a tree over each row's pins. A chain through
# every core pin took about 4.7 ns at SS.
#
# The router puts most signal runs of the channels on M2 and M3, about
# 30 ohm per um, where a run of 150 um took 100 to 165 ps at SS and left
# pins up to 91 ps over their transition limit. The register bus and
# cfg_rst_n therefore take SLVT cells at spans of 100 um in the channels
# and 102 um in the margin, which make equal pieces of the spine. scan_en
# has 1.6 ns at most in shift mode, since its setup arc at the cores is
# 1.83 ns at SS, so its tree is typed as a clock net and takes the clock
# trees' layers, cells and spans.
set bus_trees {SIGNAL 100.0 102.0 west}
set scan_tree [list CLOCK $channel_span $margin_span west]
set tree_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

proc safe_name {name} {
  return [string map {[ _ ] {}} $name]
}

set shared_names {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(cfg_rst_n|scan_en|reg_we|reg_addr\[\d+\]|reg_wdata\[\d+\])$} [$bterm getName]]} {
    lappend shared_names [$bterm getName]
  }
}
set shared_names [lsort -dictionary $shared_names]
set start_count $cell_count
foreach name $shared_names {
  lassign [expr {$name eq "scan_en" ? $scan_tree : $bus_trees}] tree_type channel_span margin_span side
  margin_tree $name bus_[safe_name $name] $side
}
set shared_cells [expr {$cell_count - $start_count}]

# ---------------------------------------------------------------------------
# Own wires of each core
# ---------------------------------------------------------------------------
# reg_req in, reg_ack and reg_rdata out run on a chain of their own between
# the core pin and their array pin at the channel's nearer end. Pieces of
# 130 um on M2 left repeater inputs up to 61 ps over their 320 ps limit at
# SS, so the span is 100 um.
set bus_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set bus_span   100.0

proc port_centre {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Repeaters along x in the channel of row from a driver at from to a point
# at to, each piece at most the span. Returns the last driver.
proc bus_run {driver prefix fixed from to row} {
  set pieces [expr {max(1, int(ceil(abs($to - $from) / $::bus_span - 1e-6)))}]
  for {set index 1} {$index < $pieces} {incr index} {
    set position [expr {$from + ($to - $from) * $index / $pieces}]
    set cell [array_cell $::bus_master $prefix $position $fixed [path_place $position $row] SIGNAL]
    feed $driver [$cell findITerm A]
    set driver $cell
  }
  return $driver
}

set own_count 0
set start_count $cell_count
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^reg_(req|ack|rdata)_(\d+)_(\d+)(\[\d+\])?$} $name -> kind row col bit]} {
    continue
  }
  set net [$block findNet $name]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    error "$name reaches [llength $iterms] pins, not one core pin"
  }
  set iterm [lindex $iterms 0]
  $iterm disconnect
  set stem [safe_name $name]
  lassign [pin_centre $iterm] pin_x
  lassign [port_centre $name] port_x
  set centre_y [expr {[core_y $row] - $channel / 2.0}]
  set edge_x [expr {$port_x < $die_width / 2.0 ? $margin + 4.0 : $die_width - $margin - 4.0}]

  if {$kind eq "req"} {
    set first [array_cell $bus_master bus_${stem} $edge_x $centre_y channel_$row SIGNAL]
    [$first findITerm A] connect $net
    feed [bus_run $first bus_${stem} $centre_y $edge_x $pin_x $row] $iterm
  } else {
    set first [array_cell $bus_master bus_${stem} $pin_x $centre_y channel_$row SIGNAL]
    $iterm connect [odb::dbNet_create $block bus_${stem}_in]
    [$first findITerm A] connect [$iterm getNet]
    set last [bus_run $first bus_${stem} $centre_y $pin_x $edge_x $row]
    set output [$last findITerm Y]
    set spare [$output getNet]
    $output disconnect
    odb::dbNet_destroy $spare
    $output connect $net
  }
  incr own_count
}
set own_cells [expr {$cell_count - $start_count}]
puts "array: [llength $shared_names] shared nets on trees of $shared_cells cells, and $own_count own wires\
  with $own_cells repeaters, span $bus_span um"
