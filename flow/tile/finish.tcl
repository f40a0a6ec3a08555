# ---------------------------------------------------------------------------
# finish.tcl    Tile fill cells and final database
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common/read.tcl
run_hook finish

# Fill every row gap, each flavour beside its own. Decap cells are left out,
# because cells added after routing must not reach into the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Netlist without fill, taps or supplies, as the core reads it
source flow/common/save.tcl
write_verilog -remove_cells {FILLER* TAPCELL*} [file rootname $::env(OUTPUT_DB)].v
