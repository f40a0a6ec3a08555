# ---------------------------------------------------------------------------
# nc_tile_func.sdc    Tile constraints in mode func
# ---------------------------------------------------------------------------

set clock_period 666
source constraints/nc_tile_common.sdc

# Mission mode: scan multiplexers and clock gate test enables held off
set_case_analysis 0 [get_ports scan_en]

# Port drivers, the clock included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
