# ---------------------------------------------------------------------------
# floorplan.tcl    Tile outline, rows, pins, taps and scan swap
# ---------------------------------------------------------------------------

source flow/common/read.tcl
run_hook floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Scan flip-flops
# ---------------------------------------------------------------------------
# The swap comes first, so the outline is sized for the larger scan cells.

source flow/common/scan_swap.tcl

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The tile is as tall as fakeram_256x128 (84 um) and sits between two of them.
# Its width follows from the cell area after the scan swap at 69%
# utilization. The die width is a multiple of 0.432 um, which is 8 sites and
# 9 M5 tracks, so the core stays on the site grid and the pins on M5 tracks.

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set utilization  0.69
set height       84.0
set row_height   0.27
set rows         305
set margin_side  1.08
set margin_south 0.54
set grid         0.432

set core_height [expr {$rows * $row_height}]
set core_width  [expr {$cell_area / $utilization / $core_height}]
set width       [expr {ceil(($core_width + 2 * $margin_side) / $grid) * $grid}]
set core_top    [expr {$margin_south + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin_side $margin_south [expr {$width - $margin_side}] $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "outline: %.3f x %.3f um, cell area %.1f um2, core %.3f x %.3f um" \
  $width $height $cell_area [expr {$width - 2 * $margin_side}] $core_height]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Weights: each bit faces rd_out of its SRAM on M4. rd_out[i] of
# fakeram_256x128 is centred 0.060 + 0.288 i um above the macro's base, the
# west SRAM is mirrored about the y axis, so both columns share these heights.
set weight_pitch  0.288
set weight_offset 0.060
set pin_length    0.24
set east          [expr {$width - $pin_length / 2}]
for {set bit 0} {$bit < 128} {incr bit} {
  set y [expr {$weight_offset + $bit * $weight_pitch}]
  place_pin -pin_name "weight\[$bit\]" -layer M4 -location [list [expr {$pin_length / 2}] $y] -pin_size [list $pin_length 0.024]
  place_pin -pin_name "weight\[[expr {$bit + 128}]\]" -layer M4 -location [list $east $y] -pin_size [list $pin_length 0.024]
}

# North edge on M5, by interface, six tracks apart within a group
proc place_north {names x} {
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$::height - $::pin_length / 2}]] -pin_size [list 0.024 $::pin_length]
    set x [expr {$x + 0.288}]
  }
  return [expr {$x + 1.44}]
}

proc bus {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

set groups [list \
  [concat event_valid [bus event_operand 8]] \
  [list clk rst_n] \
  [concat readout_valid [bus readout_neuron 5] [bus readout_sum 24]] \
  [concat scan_en [bus scan_in 2] [bus scan_out 2]]]

set span 0.0
foreach group $groups {
  set span [expr {$span + [llength $group] * 0.288 + 1.44}]
}
set x [expr {round(($width - $span + 1.44) / 2 / 0.048) * 0.048 + 0.012}]
foreach group $groups {
  set x [place_north $group $x]
}

# ---------------------------------------------------------------------------
# Taps and routing layers
# ---------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
set_routing_layers -signal M2-M5 -clock M4-M5

source flow/common/save.tcl
