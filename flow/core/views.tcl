# ---------------------------------------------------------------------------
# views.tcl    Liberty, SPEF and SDC of the core
# ---------------------------------------------------------------------------
# One corner a session: with several loaded, every view would take the slow
# corner's clock to output and hide hold at the chip.

set ::clock_tree_built 1
source flow/common/read.tcl
run_hook views

set views  $::env(VIEWS_DIR)
set corner $::env(CORNER)
file mkdir $views

# Scan shift constraints for the chip, on the wires that the slow corner's
# session wrote, in a session of their own
if {[info exists ::env(WRITE_SDC)]} {
  read_spef $::env(SPEF_FILE)
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc $::env(WRITE_SDC)
  exit
}

# Extracted wires, kept for flat timing with the tiles
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

# Port delays are referenced to the mean register arrival on these wires.
# The constraints set loads again, so the wires are read once more after them.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

if {$::env(WRITE_FUNC_SDC)} {
  write_sdc $views/$::env(DESIGN).sdc
}
write_timing_model -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib

# Register clock arrival, tile registers included
report_clock_latency -include_internal_latency > $::env(REPORTS)/views_latency_$corner.rpt
