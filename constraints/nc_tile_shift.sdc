# ---------------------------------------------------------------------------
# nc_tile_shift.sdc    Tile constraints in mode shift
# ---------------------------------------------------------------------------

set clock_period 5000
source constraints/nc_tile_common.sdc

# Scan shift: every scan flip-flop takes its scan input, clock gates held open
set_case_analysis 1 [get_ports scan_en]

# Port drivers, the clock included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
