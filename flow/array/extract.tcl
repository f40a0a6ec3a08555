# ---------------------------------------------------------------------------
# extract.tcl    Parasitics, netlist and views of the routed array
# ---------------------------------------------------------------------------

set array_dir $::env(ARRAY_DIR)

read_db $array_dir/route.odb

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $array_dir/nc_array.spef

# The generator's netlist keeps its name, since the link timing reads it
# with this SPEF. The layout's own netlist is written beside it.
write_verilog $array_dir/nc_array_routed.v
write_def     $array_dir/nc_array.def
write_db      $array_dir/nc_array.odb
