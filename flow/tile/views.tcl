# ---------------------------------------------------------------------------
# views.tcl    Abstract LEF and Liberty of the placed tile
# ---------------------------------------------------------------------------
# One corner a session: with several loaded, every view would take the slow
# corner's clock to output and hide hold at the core.

source flow/common/read.tcl
run_hook views
estimate_parasitics -placement

set views  $::env(VIEWS_DIR)
set corner $::env(CORNER)
file mkdir $views

if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
write_timing_model -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib
