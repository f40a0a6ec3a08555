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
#   M7     0.544  0.544   10.8
#   M8     1.600  1.000    5.4
#   M9     1.600  1.000    5.4

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.700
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
