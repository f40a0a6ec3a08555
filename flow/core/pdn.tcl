# ---------------------------------------------------------------------------
# pdn.tcl    Core power grid from the rails to the M9 supply pins
# ---------------------------------------------------------------------------

source flow/common/read.tcl
run_hook pdn

set block [ord::get_db_block]

# Masters of the placed macros, by kind
set sram_masters {}
set tile_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fakeram* [$master getName]]} {
    lappend sram_masters [$master getName]
  } else {
    lappend tile_masters [$master getName]
  }
}
set sram_masters [lsort -unique $sram_masters]
set tile_masters [lsort -unique $tile_masters]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# Rails on M1 and M2 under the rows, then straps on every layer up to M9.
# M5 and M6 follow the tiles' own 5.4 um strap pitch. M8 and M9 repeat every
# 5.4 um from the die edge and the outline is a multiple of that, so the
# straps of abutted cores line up. The M9 straps are the core's supply pins.
#
#   layer  width  spacing  pitch
#   M5     0.120  0.072    5.4
#   M6     0.288  0.096    5.4
#   M7     0.544  0.544    5.4
#   M8     1.600  1.000    5.4
#   M9     1.600  1.000    5.4

# The M6 straps take the offset that brings a strap of each net as close to
# the middle of every tile's supply straps as the 5.4 um pitch allows. The
# drop analysis feeds a tile at the middle of each of its M5 straps. At an
# offset of 0.513 um the 0.12 um tile straps carried that current up to
# 1.25 um to the nearest M6 strap, and the drop reached 2.4% against the
# core's 2.0%. Each tile's current then runs along one M6 strap to the M7
# straps, so these repeat every 5.4 um too: at 10.8 um the drop was still
# 2.27%.
set m6_pitch 5.4
set m6_pair  [expr {0.288 + 0.096}]

set middles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lappend middles [list $type [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
  }
}

proc strap_distance {y centre pitch} {
  set remainder [expr {fmod($y - $centre, $pitch)}]
  if {$remainder < 0} {
    set remainder [expr {$remainder + $pitch}]
  }
  return [expr {min($remainder, $pitch - $remainder)}]
}

# The first strap of a pair is VSS, the second VDD
set m6_offset 0.513
set best_distance 1e9
for {set step 0} {$step < 5400} {incr step} {
  set offset [expr {$step / 1000.0}]
  set worst 0.0
  foreach middle $middles {
    lassign $middle type y
    set centre [expr {$type eq "GROUND" ? $offset : $offset + $m6_pair}]
    set worst [expr {max($worst, [strap_distance $y $centre $m6_pitch])}]
  }
  if {$worst < $best_distance - 1e-9} {
    set best_distance $worst
    set m6_offset $offset
  }
}
puts [format "grid: M6 offset %.3f um, tile strap middles at most %.3f um from an M6 strap" $m6_offset $best_distance]

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 2.700
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 5.4  -offset 0.600 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 5.4  -offset 0.600 -extend_to_boundary

# The stock via arrays break cut spacing on V6 and the wide-metal cut rule
# on V8, so those two connections get wider cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# SRAM supply pins are M4 bars across the macro, met by the M5 straps above.
# Tile supply pins are M5 straps, met by the M6 straps that cross the tile.

define_pdn_grid -macro -name srams -cells $sram_masters -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid srams -layers {M4 M5}

define_pdn_grid -macro -name tiles -cells $tile_masters -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid tiles -layers {M5 M6}

pdngen

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# The platform leaves M8 and M9 without resistance, which the grid analysis
# refuses, so they take the extraction rules' values here.

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS

source flow/common/save.tcl
