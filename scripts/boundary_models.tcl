# ---------------------------------------------------------------------------
# boundary_models.tcl    Boundary arcs of a level, from its Liberty or netlist
# ---------------------------------------------------------------------------
# One side a run: SIDE=netlist times the level's own netlist and SPEF,
# SIDE=view times its Liberty view inside a wrapper. Both apply the same
# constraints, and boundary_compare.py sets the two tables side by side.

proc fail {message} {
  puts "boundary_models: FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level  [setting LEVEL nc_tile]
set corner [string tolower [setting CORNER ss]]
set side   [setting SIDE netlist]
set build  [setting BUILD_DIR build]
set period 666.0
set input_slew 20.0
set output_load 4.0
if {$level ni {nc_tile nc_core} || $corner ni {ss tt ff} || $side ni {netlist view}} {
  fail "LEVEL nc_tile|nc_core, CORNER ss|tt|ff and SIDE netlist|view, not $level $corner $side"
}
if {[info commands sta::set_thread_count] ne ""} {
  sta::set_thread_count [setting THREADS 4]
}
set view $build/$level/views/${level}_$corner.lib
if {![file exists $view]} {
  fail "missing $view"
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

if {$side eq "netlist" && $level eq "nc_core"} {
  # The core with its tiles, read as flat timing reads it
  set flat_load_only 1
  set flat_without_constraints 1
  set ::env(CORNER) $corner
  set boundary_level $level
  source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
  set level $boundary_level
  set routed $all_routed
  set data "core and tiles as flat timing reads them"
} else {
  set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
  set lib_dir $platform/lib/NLDM
  set group_files {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib}
  foreach flavour {LVT RVT SLVT} {
    foreach group $group_files {
      read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${flavour}_[string toupper $corner]_nldm] $group]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
  }

  # Netlist of the level: routed, else placed with estimated wires
  set dir $build/$level
  if {[file exists $dir/final.v] && [file exists $dir/final_$corner.spef]} {
    set netlist $dir/final.v
    set parasitics $dir/final_$corner.spef
    set routed 1
  } else {
    set estimate [setting ESTIMATE_DIR $build/checks/estimate]
    set netlist $estimate/$level.v
    set parasitics $estimate/$level.spef
    set routed 0
    if {![file exists $netlist] || ![file exists $parasitics]} {
      fail "no final.v with final_$corner.spef for $level, and no estimate in $estimate (flat_timing.tcl writes it)"
    }
  }

  if {$side eq "netlist"} {
    read_verilog $netlist
    link_design $level
    read_spef $parasitics
    set data "$netlist with [file tail $parasitics]"
  } else {
    # A wrapper with the level's own ports holds one instance of the view
    set handle [open $netlist]
    set header ""
    set declarations {}
    while {[gets $handle line] >= 0} {
      if {[string first ");" $header] < 0} {
        append header $line
      } elseif {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> kind range name]} {
        lappend declarations "  $kind $range$name;"
      } elseif {[string trim $line] ne ""} {
        break
      }
    }
    close $handle
    if {![regexp "module\\s+$level\\s*\\((\[^)\]*)\\);" $header -> port_list]} {
      fail "no module $level at the head of $netlist"
    }
    set ports [lmap port [split $port_list ,] {string trim $port}]
    set wrapper $build/checks/boundary/${level}_wrapper.v
    file mkdir [file dirname $wrapper]
    set handle [open $wrapper w]
    puts $handle "module ${level}_wrapper ([join $ports {, }]);"
    puts $handle [join $declarations "\n"]
    puts $handle "  $level u_view ([join [lmap port $ports {string cat .$port ( $port )}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_liberty $view
    read_verilog $wrapper
    link_design ${level}_wrapper
    set data $view
  }
}

# ---------------------------------------------------------------------------
# Constraints, the same on both sides
# ---------------------------------------------------------------------------
# Every input is launched and every output captured at the clock port's edge,
# with no uncertainty, so a slack reads as an arc. The 5% derates of both
# levels' constraints are applied on both sides, because the view holds them
# in its setup and hold arcs, which the level above can't derate, and leaves
# its clock to output arcs nominal for the level above to derate.

create_clock -name clk -period $period [get_ports clk]
set port_period {}
set data_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_name $port}] clk]
set clk_inputs $data_inputs
set clk_outputs [lmap port [all_outputs] {get_name $port}]

# The core's register port is timed against cfg_clk, and the scan inputs
# against both clocks. The two clocks are asynchronous, so no path between
# them is compared. The reset pins are asynchronous and enter through
# synchronizers: their constraints bound only the wire delay, so the views
# carry a setup arc for each and no hold arc, and only setup is compared.
if {$level eq "nc_core"} {
  set cfg_period 5000.0
  create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
  set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks cfg_clk]
  set data_inputs [lsearch -all -inline -not -exact $data_inputs cfg_clk]
  set cfg_inputs  [lsearch -all -inline -regexp $data_inputs {^reg_}]
  set cfg_outputs [lsearch -all -inline -regexp $clk_outputs {^reg_}]
  set both_inputs [lsearch -all -inline -regexp $data_inputs {^scan_(en|in)}]
  set clk_inputs  [lsearch -all -inline -not -regexp $data_inputs {^(reg_|rst_n$|cfg_rst_n$)}]
  set clk_outputs [lsearch -all -inline -not -regexp $clk_outputs {^reg_}]
  set_input_delay 0 -clock cfg_clk [get_ports [concat $cfg_inputs $both_inputs]]
  set_output_delay 0 -clock cfg_clk [get_ports $cfg_outputs]
  set_input_delay 0 -max -clock cfg_clk [get_ports cfg_rst_n]
  set_input_delay 0 -max -clock clk [get_ports rst_n]
  foreach name [concat $cfg_inputs $cfg_outputs cfg_rst_n] {
    dict set port_period $name $cfg_period
  }
}
if {$routed} {
  set_propagated_clock [all_clocks]
}
set_input_delay 0 -clock clk -add_delay [get_ports $clk_inputs]
set_output_delay 0 -clock clk [get_ports $clk_outputs]
set_input_transition $input_slew [all_inputs]
set_load $output_load [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Arcs of every port bit
# ---------------------------------------------------------------------------
# input setup = period - setup slack, input hold = - hold slack,
# output max = period - setup slack, output min = hold slack

set out_dir $build/checks/boundary
file mkdir $out_dir
set table $out_dir/${level}_${corner}_$side.txt
set handle [open $table w]
puts $handle "# $level $corner $side: $data"
set arcs 0
foreach port [concat [get_ports $data_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set arc_period [expr {[dict exists $port_period $name] ? [dict get $port_period $name] : $period}]
  foreach edge {rise fall} {
    set setup [get_property $port slack_max_$edge]
    set hold [get_property $port slack_min_$edge]
    foreach value [list $setup $hold] {
      if {![string is double -strict $value]} {
        fail "can't read a slack of $name: $value"
      }
    }
    if {$direction eq "input"} {
      set checks [list setup_$edge [expr {abs($setup) > 1e20 ? "none" : $arc_period - $setup}] \
                       hold_$edge [expr {abs($hold) > 1e20 ? "none" : -$hold}]]
    } else {
      set checks [list max_$edge [expr {abs($setup) > 1e20 ? "none" : $arc_period - $setup}] \
                       min_$edge [expr {abs($hold) > 1e20 ? "none" : $hold}]]
    }
    foreach {check value} $checks {
      puts $handle [format "%-20s %-10s %s" $name $check [expr {$value eq "none" ? $value : [format %.2f $value]}]]
      incr arcs
    }
  }
}
close $handle
puts "boundary_models: $level $corner $side, $arcs arcs from $data"
puts "  table $table"
