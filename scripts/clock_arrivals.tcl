# ---------------------------------------------------------------------------
# clock_arrivals.tcl    Flat clock arrival and slew at every clocked pin
# ---------------------------------------------------------------------------

proc arrivals_fail {message} {
  puts "clock_arrivals: FAIL: $message"
  exit 1
}

foreach name {CELL_FILE ARRIVAL_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    arrivals_fail "$name is not set"
  }
}
if {![file exists $::env(CELL_FILE)]} {
  arrivals_fail "missing $::env(CELL_FILE)"
}

# Design, parasitics and func constraints as flat timing reads them
set flat_load_only 1
set ::env(MODE) func
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
if {![info exists ::clock_tree_built]} {
  arrivals_fail "not every level is routed, so there is no clock tree to time"
}
set_propagated_clock [all_clocks]

proc number {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# Rising edge at a pin: arrival and slew, ps
proc edge {pin} {
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  if {![number $arrival] || ![number $slew]} {
    return {}
  }
  list $arrival $slew
}

set out [open $::env(ARRIVAL_FILE).new w]
puts $out "pin\tkind\tarrival_ps\tslew_ps"

# Register and SRAM clock pins
set registers 0
foreach pin [all_registers -clock_pins] {
  set figures [edge $pin]
  if {$figures eq {}} {
    arrivals_fail "no clock arrival at [get_full_name $pin]"
  }
  puts $out "[get_full_name $pin]\tregister\t[join $figures \t]"
  incr registers
}

# Clock tree cells, by the clock pin or the input that the clock reaches
set handle [open $::env(CELL_FILE)]
set cells [split [string trim [read $handle]] \n]
close $handle
set clock_cells 0
foreach name $cells {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    arrivals_fail "no cell $name in the flat netlist"
  }
  set best {}
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    set figures [edge $pin]
    if {$figures ne {} && ($best eq {} || [lindex $figures 0] > [lindex $best 1])} {
      set best [concat [list [get_full_name $pin]] $figures]
    }
  }
  if {$best eq {}} {
    arrivals_fail "no clock reaches an input of $name"
  }
  puts $out "[lindex $best 0]\tclock\t[lindex $best 1]\t[lindex $best 2]"
  incr clock_cells
}
close $out
file rename -force $::env(ARRIVAL_FILE).new $::env(ARRIVAL_FILE)
puts "clock_arrivals: $registers register and SRAM clock pins, $clock_cells clock cells, in $::env(ARRIVAL_FILE)"
