# ---------------------------------------------------------------------------
# read.tcl    Libraries, design and constraints of one stage
# ---------------------------------------------------------------------------

# Tool settings kept in tools/hooks, sourced where a stage names them
proc run_hook {name} {
  set hook $::env(HOOKS_DIR)/$name.tcl
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

# Libraries
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# Stages that repair hold load the fast corner beside the stage corner
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners $::env(CORNER) ff
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner $::env(CORNER) $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner ff $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Design
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# Constraints and wire values
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

run_hook read
file mkdir $::env(REPORTS)
