# ---------------------------------------------------------------------------
# finish.tcl    Core fill cells and final database
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common/read.tcl
run_hook finish

# Fill every row gap, each flavour beside its own. Decap cells are left out,
# because cells added after routing must not reach into the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Supplies of the fill, clock and repair cells, with the grid's own rules
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Final database and DEF, and the netlist without fill, taps or supplies
source flow/common/save.tcl
write_verilog -remove_cells {FILLER* TAPCELL*} [file rootname $::env(OUTPUT_DB)].v
