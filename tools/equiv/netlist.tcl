# ---------------------------------------------------------------------------
# netlist.tcl    Netlist of a layout stage without fill or taps
# ---------------------------------------------------------------------------

read_db $::env(INPUT_DB)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(OUTPUT)
