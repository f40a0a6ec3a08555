# ---------------------------------------------------------------------------
# links.tcl    Setup and hold slack of every mesh link
# ---------------------------------------------------------------------------

proc fail {message} {
  puts "links: FAIL: $message"
  exit 1
}

foreach name {ARRAY_DIR CORE_LIB CORNER OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner [string tolower $::env(CORNER)]
set netlist $::env(ARRAY_DIR)/nc_array.v
set parasitics $::env(ARRAY_DIR)/nc_array.spef
foreach input [list $::env(CORE_LIB) $netlist $parasitics] {
  if {![file exists $input]} {
    fail "missing $input"
  }
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

set period           666.0
set setup_uncertainty 20.0
set hold_uncertainty   8.0
set clock_transition  20.0

# ---------------------------------------------------------------------------
# Core view
# ---------------------------------------------------------------------------
# Under an ideal clock the timer takes a macro's min and max clock tree path
# groups as ideal latency and moves every arc onto the core's registers, which
# gains the spread between the two insertions (about 41 ps at SS). Drop those
# groups from a copy of the view, so every arc starts and ends at the clk pin.

set handle [open $::env(CORE_LIB)]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set dropped 0
set count [llength $lines]
for {set index 0} {$index < $count} {incr index} {
  set line [lindex $lines $index]
  if {[string trim $line] ne "timing() \{"} {
    lappend kept $line
    continue
  }
  set depth 0
  set group {}
  while {$index < $count} {
    set line [lindex $lines $index]
    lappend group $line
    incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
    if {$depth == 0} {
      break
    }
    incr index
  }
  if {$depth != 0} {
    fail "unbalanced timing group in $::env(CORE_LIB)"
  }
  if {[lsearch -regexp $group {timing_type\s*:\s*(min|max)_clock_tree_path}] >= 0} {
    incr dropped
  } else {
    lappend kept {*}$group
  }
}
set view $out_dir/[file rootname [file tail $::env(CORE_LIB)]]_pin_referenced.lib
set handle [open $view w]
puts -nonewline $handle [join $kept "\n"]
close $handle

# ---------------------------------------------------------------------------
# Array
# ---------------------------------------------------------------------------

# Tie cells on the array's edge come from the standard cell libraries
read_liberty $view
if {[info exists ::env(CELL_LIBS)]} {
  foreach library $::env(CELL_LIBS) {
    read_liberty $library
  }
}
read_verilog $netlist
link_design nc_array
read_spef $parasitics

# Tool settings, where the flow keeps them
if {[info exists ::env(HOOKS_DIR)] && [file exists $::env(HOOKS_DIR)/read.tcl]} {
  source $::env(HOOKS_DIR)/read.tcl
}

# ---------------------------------------------------------------------------
# clk
# ---------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_transition $clock_transition [get_clocks clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Link pin pairs
# ---------------------------------------------------------------------------
# A link input is driven by exactly one link output of a neighbouring core.
# Inputs on the array's edge are tied or left to the ports and are not links,
# and the count of pairs shows that no inner link was taken for one of them.

set cores [get_cells -quiet u_core_*]
set rows 0
set columns 0
foreach core $cores {
  if {![regexp {^u_core_(\d+)_(\d+)$} [get_full_name $core] -> row column]} {
    fail "core instance [get_full_name $core] is not named u_core_ROW_COLUMN"
  }
  set rows [expr {max($rows, $row + 1)}]
  set columns [expr {max($columns, $column + 1)}]
}
if {[llength $cores] != $rows * $columns || $rows < 2 || $columns < 2} {
  fail "[llength $cores] cores do not fill a grid of $rows x $columns"
}

set pairs {}
set per_side 0
foreach pin [get_pins -of_objects [lindex $cores 0] -filter "name=~mesh_e_*"] {
  incr per_side
}
foreach core $cores {
  foreach pin [get_pins -of_objects $core -filter "direction==input"] {
    set name [get_full_name $pin]
    if {![regexp {/mesh_([nesw])_} $name -> side]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] == 0} {
      continue
    }
    if {[llength $drivers] > 1} {
      fail "$name has [llength $drivers] drivers"
    }
    set driver [get_full_name [lindex $drivers 0]]
    if {![regexp {^u_core_\d+_\d+/} $driver]} {
      continue
    }
    if {![regexp {^u_core_\d+_\d+/mesh_[nesw]_} $driver]} {
      fail "$name is driven by $driver, not by a link output"
    }
    lappend pairs [list $name $driver [expr {$side in {e w} ? "ew" : "ns"}] [get_full_name $net]]
  }
}
set expected [expr {$per_side * ($rows * ($columns - 1) + ($rows - 1) * $columns)}]
if {[llength $pairs] != $expected} {
  fail "[llength $pairs] link pin pairs, where $rows x $columns cores with $per_side pins a side have $expected"
}

# Every link across the channel must carry its extracted wire. An abutted
# link has no wire, so it may be left out of the parasitics.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  dict set unannotated [string trim $line] 1
}
set bare {ew 0 ns 0}
foreach pair $pairs {
  lassign $pair endpoint driver axis
  if {[dict exists $unannotated $driver]} {
    dict incr bare $axis
  }
}
if {[dict get $bare ns] > 0} {
  fail "[dict get $bare ns] north-south links have no parasitics in $parasitics"
}

# ---------------------------------------------------------------------------
# Slack of every pair
# ---------------------------------------------------------------------------

set report $out_dir/links_$corner.txt
set handle [open $report w]
puts $handle "# links $corner: [llength $pairs] pairs of a $rows x $columns array"
puts $handle "# netlist $netlist"
puts $handle "# parasitics $parasitics ([dict get $bare ew] abutted links without wire)"
puts $handle "# view $::env(CORE_LIB) ($dropped clock tree path groups dropped)"
puts $handle "# clk ideal at every clk pin, period $period, transition $clock_transition,\
  uncertainty $setup_uncertainty setup and $hold_uncertainty hold, derates 0.95 early and 1.05 late"
puts $handle [format "# %-6s %-32s %-32s %-4s %-4s %9s %9s" check endpoint startpoint axis edge slack slew]

set slews {}
foreach pair $pairs {
  lassign $pair endpoint driver axis
  set pin [get_pins $endpoint]
  foreach {check delay kind} {setup max max hold min min} {
    set path [find_timing_paths -to $pin -path_delay $delay]
    if {$path eq ""} {
      fail "no $check path to $endpoint"
    }
    set points [get_property $path points]
    set start [get_full_name [get_property [lindex $points end-1] pin]]
    if {$start ne $driver} {
      fail "the $check path to $endpoint comes from $start, not $driver"
    }
    set slack [get_property $path slack]
    set rise [get_property $pin slack_${kind}_rise]
    set fall [get_property $pin slack_${kind}_fall]
    set edge [expr {$rise <= $fall ? "rise" : "fall"}]
    set slew [get_property $pin slew_${kind}_$edge]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      fail "$check slack of $endpoint is $slack"
    }
    puts $handle [format "%-8s %-32s %-32s %-4s %-4s %9.2f %9.2f" $check $endpoint $start $axis $edge $slack $slew]
    dict lappend slews $axis $slew
  }
}
close $handle

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

puts "links: $corner, [llength $pairs] pairs of a $rows x $columns array"
puts [format "  clk pins       %.1f ps ideal" $clock_transition]
foreach axis {ew ns} {
  set values [lsort -real [dict get $slews $axis]]
  puts [format "  data pins, %s  %.1f to %.1f ps at the worst edge" $axis [lindex $values 0] [lindex $values end]]
}
puts "  report $report"
