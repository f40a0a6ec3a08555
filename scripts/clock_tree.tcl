# ---------------------------------------------------------------------------
# clock_tree.tcl    Flat clock insertion delay and skew at one corner
# ---------------------------------------------------------------------------

set insertion_limit 650.0
set skew_limit      120.0

proc clock_fail {message} {
  puts "clock_tree: FAIL: $message"
  exit 1
}

# Without a tree at every level the arrivals are those of unbuffered nets
# (tens of nanoseconds), so placed data is refused before it is read.
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set corner_name [string tolower [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]]
set without_tree {}
foreach level {nc_tile nc_core} {
  if {![file exists $build/$level/final.v] || ![file exists $build/$level/final_$corner_name.spef]} {
    lappend without_tree $level
  }
}
if {[llength $without_tree] > 0} {
  clock_fail "no routed netlist with final_$corner_name.spef, so no clock tree to measure, for: $without_tree"
}

# Design, parasitics and func constraints as flat timing reads them
set flat_load_only 1
set ::env(MODE) func
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

# Figures: {count min mean max}
proc spread {times} {
  set count [llength $times]
  if {$count == 0} {
    return {0 0 0 0}
  }
  set sorted [lsort -real $times]
  list $count [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$times] / $count}] [lindex $sorted end]
}

set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Clock arrival at every sink
# ---------------------------------------------------------------------------
# Latency is the late arrival of the rising edge at the clock pin, derates of
# the constraints included. Clock gates are no sinks. SRAM clock pins are
# reported against the tile registers, to which the tree balances them.

set misses {}
set sram_pins {}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"] {
  lappend sram_pins [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
}
set sram_pins [concat {*}$sram_pins]
if {[llength $sram_pins] == 0} {
  clock_fail "no SRAM clock pins found"
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set groups {tile {} hub {} sram {}}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set latency [get_property $pin arrival_max_rise]
    if {![string is double -strict $latency] || abs($latency) > 1e6} {
      clock_fail "no clock arrival at [get_full_name $pin]"
    }
    if {[regexp {^u_tile\d+/} [get_full_name $pin]]} {
      dict lappend groups tile $latency
    } else {
      dict lappend groups hub $latency
    }
  }
  foreach pin $sram_pins {
    set latency [get_property $pin arrival_max_rise]
    if {[string is double -strict $latency] && abs($latency) < 1e6 && [llength [get_property $pin clocks]] > 0 &&
        [get_name [lindex [get_property $pin clocks] 0]] eq $name} {
      dict lappend groups sram $latency
    }
  }

  set registers [concat [dict get $groups tile] [dict get $groups hub]]
  lassign [spread $registers] count low mean high
  if {$count == 0} {
    clock_fail "clock $name reaches no register"
  }
  set skew [expr {$high - $low}]
  puts [format "clock %s, corner %s: %d registers" $name $corner $count]
  puts [format "  %-18s %8s %8s %8s %8s" group sinks min mean max]
  foreach group {tile hub sram} {
    lassign [spread [dict get $groups $group]] sinks group_low group_mean group_high
    if {$sinks > 0} {
      puts [format "  %-18s %8d %8.1f %8.1f %8.1f" $group $sinks $group_low $group_mean $group_high]
    }
  }
  puts [format "  %-18s %8.1f ps   limit %.0f" insertion $high $insertion_limit]
  puts [format "  %-18s %8.1f ps   limit %.0f" skew $skew $skew_limit]
  if {$high > $insertion_limit} {
    lappend misses "$name insertion [format %.1f $high] ps"
  }
  if {$skew > $skew_limit} {
    lappend misses "$name skew [format %.1f $skew] ps"
  }

  # SRAM clock pins must fall in the skew window of the tile registers
  if {[llength [dict get $groups sram]] > 0 && [llength [dict get $groups tile]] > 0} {
    lassign [spread [dict get $groups tile]] sinks tile_low tile_mean tile_high
    lassign [spread [dict get $groups sram]] sinks sram_low sram_mean sram_high
    set window [expr {max($tile_high, $sram_high) - min($tile_low, $sram_low)}]
    puts [format "  %-18s %8.1f ps   mean offset %.1f ps, limit %.0f" "sram and tile" $window \
      [expr {$sram_mean - $tile_mean}] $skew_limit]
    if {$window > $skew_limit} {
      lappend misses "$name SRAM and tile register spread [format %.1f $window] ps"
    }
  }
}

if {[llength $misses] > 0} {
  clock_fail "[join $misses {; }] at $corner"
}
puts "clock_tree: PASS: corner $corner"
