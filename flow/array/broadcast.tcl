# ---------------------------------------------------------------------------
# broadcast.tcl    Register bus, scan_en and cfg_rst_n timing and limits
# ---------------------------------------------------------------------------

set stage broadcast
source [file join [file dirname [info script]] read_views.tcl]

# ---------------------------------------------------------------------------
# Clocks and the bus register
# ---------------------------------------------------------------------------
# clk and cfg_clk at 5 ns through their trees, as in the shift constraints.
# The chip's side of the register bus is taken as one DFFHQNx2_ASAP7_75t_R
# per bit at the array pins, clocked from a leaf of the cfg_clk tree that
# arrives with the mean insertion at the cores' cfg_clk pins. It stands as
# the virtual clock cfg_bus, with that insertion as source latency, and its
# clock-to-output, setup and hold at 20 ps of clock transition and 3 fF.

set period           5000.0
set clock_transition   20.0
set chip_share       2500.0
set register {ss {output 94.0 setup 20.0 hold 20.0} ff {output 48.0 setup 11.0 hold 6.0}}
if {![dict exists $register $corner]} {
  fail "no bus register figures for corner $corner"
}
set register [dict get $register $corner]

create_clock -name clk -period $period [get_ports clk]
create_clock -name cfg_clk -period $period [get_ports cfg_clk]
set_propagated_clock [get_clocks {clk cfg_clk}]
set_input_transition $clock_transition [get_ports {clk cfg_clk}]
set_clock_uncertainty -setup  20.0 [get_clocks clk]
set_clock_uncertainty -hold    8.0 [get_clocks clk]
set_clock_uncertainty -setup 150.0 [get_clocks cfg_clk]
set_clock_uncertainty -hold    8.0 [get_clocks cfg_clk]

set cores [get_cells -quiet u_core_*]
if {[llength $cores] == 0} {
  fail "no cores in the netlist"
}
set total 0.0
foreach core $cores {
  set arrival [get_property [get_pins [get_full_name $core]/cfg_clk] arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival <= 0 || $arrival > 1e5} {
    fail "cfg_clk at [get_full_name $core] arrives at $arrival, not through the tree"
  }
  set total [expr {$total + $arrival}]
}
set bus_latency [expr {$total / [llength $cores]}]
create_clock -name cfg_bus -period $period
set_clock_latency -source $bus_latency [get_clocks cfg_bus]
set_clock_uncertainty -setup 150.0 [get_clocks cfg_bus]
set_clock_uncertainty -hold    8.0 [get_clocks cfg_bus]

# The views give some register pins arcs to clk as well, which the bus
# never meets, since clk and cfg_clk run apart outside shift mode
set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks cfg_bus]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
# The tester drives scan_en in the middle of the shift cycle, as the shift
# constraints give each scan port half the period. cfg_rst_n enters the
# cores' synchronizers and has limits alone.

proc ports_like {pattern} {
  set found {}
  foreach port [get_ports -quiet *] {
    if {[regexp -- $pattern [get_full_name $port]]} {
      lappend found $port
    }
  }
  return $found
}

set bus_inputs  [ports_like {^(reg_we|reg_addr\[\d+\]|reg_wdata\[\d+\]|reg_req_\d+_\d+)$}]
set bus_outputs [ports_like {^(reg_ack_\d+_\d+|reg_rdata_\d+_\d+\[\d+\])$}]
set expected_outputs [expr {[llength $cores] * 33}]
if {[llength $bus_inputs] != 49 + [llength $cores] || [llength $bus_outputs] != $expected_outputs} {
  fail "[llength $bus_inputs] bus inputs and [llength $bus_outputs] outputs, where [expr {49 + [llength $cores]}]\
    and $expected_outputs are expected"
}
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y $bus_inputs
set_input_delay -clock cfg_bus [dict get $register output] $bus_inputs
set_load 0.6 $bus_outputs
set_output_delay -max -clock cfg_bus [dict get $register setup] $bus_outputs
set_output_delay -min -clock cfg_bus [expr {-[dict get $register hold]}] $bus_outputs

set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [get_ports {scan_en cfg_rst_n}]
set_input_delay -clock clk [expr {$period / 2}] [get_ports scan_en]
set_false_path -from [get_ports cfg_rst_n]
write_sdc $out_dir/array_broadcast_$corner.sdc

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------
# The chip's share of a core's path is counted at the core's cfg_clk pin:
# for an input, the late arrival at the pin less the early cfg_clk arrival
# there; for an output, the repeaters' delay, the bus register's setup and
# the late cfg_clk arrival at the core less the bus clock. Each must stay
# within half the period, which the core's budget leaves the chip.

# Core pins that a net reaches through repeaters
proc sinks_of {object} {
  set found {}
  set frontier [list [get_nets -of_objects $object]]
  for {set depth 0} {$depth < 400 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match u_core_* [get_full_name $cell]]} {
          lappend found $pin
        } elseif {[string match BUF* [get_property $cell ref_name]]} {
          lappend next [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
        } else {
          fail "[get_full_name $object] reaches [get_full_name $pin], not a repeater or a core"
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc source_of {port} {
  set current $port
  for {set depth 0} {$depth < 400} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $current] -filter "direction==output"]
    if {[llength $driver] != 1} {
      fail "[get_full_name $port] has [llength $driver] drivers on its way back"
    }
    set cell [get_cells -of_objects $driver]
    if {[string match u_core_* [get_full_name $cell]]} {
      return $driver
    }
    if {![string match BUF* [get_property $cell ref_name]]} {
      fail "[get_full_name $port] is driven through [get_property $cell ref_name]"
    }
    set current [get_pins [get_full_name $cell]/A]
  }
  fail "[get_full_name $port] is more than 400 cells from a core"
}

proc worst_arrival {pin kind} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${kind}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    fail "no arrival at [get_full_name $pin]"
  }
  return [expr {$kind eq "max" ? max(0, [tcl::mathfunc::max {*}$values]) : [tcl::mathfunc::min {*}$values]}]
}

proc group_of {name} {
  regexp {^([a-z_]+?)(_\d+_\d+)?(\[\d+\])?$} [lindex [split $name /] end] -> base
  if {$base in {reg_addr reg_wdata reg_we}} {
    return reg_shared
  }
  return $base
}

set results {}
set report $out_dir/broadcast_$corner.txt
set handle [open $report w]
puts $handle "# broadcast $corner: register bus on cfg_clk and cfg_bus, scan_en on clk, period $period,\
  bus register latency [format %.1f $bus_latency], derates 0.95 early and 1.05 late"
puts $handle [format "# %-6s %-40s %-11s %9s %9s" check endpoint group slack share]

proc record {check endpoint group slack {share ""}} {
  puts $::handle [format "%-8s %-40s %-11s %9.2f %9s" $check $endpoint $group $slack \
    [expr {$share eq "" ? "-" : [format %.2f $share]}]]
  dict lappend ::results "$group $check" [list $slack $endpoint $share]
}

# Worst over the path groups, one for each capturing clock
proc slack_to {pin delay} {
  set worst ""
  foreach path [find_timing_paths -to $pin -path_delay $delay] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      fail "slack at [get_full_name $pin] is $slack"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slacks {pin} {
  set found {}
  foreach {check delay} {setup max hold min} {
    set slack [slack_to $pin $delay]
    if {$slack eq ""} {
      fail "no $check arc at [get_full_name $pin]"
    }
    dict set found $check $slack
  }
  return $found
}

proc clock_at {pin kind} {
  set value [get_property $pin arrival_${kind}_rise]
  if {![string is double -strict $value] || $value <= 0 || $value > 1e5} {
    fail "no cfg_clk arrival at [get_full_name $pin]"
  }
  return $value
}

# Every shared net reaches every core, and each core's reg_req its own core
set endpoint_count 0
set shared_count 0
foreach port [concat [get_ports cfg_rst_n] $bus_inputs [get_ports scan_en]] {
  set name [get_full_name $port]
  set group [group_of $name]
  set sinks [sinks_of $port]
  set expected [expr {$group eq "reg_req" ? 1 : [llength $cores]}]
  if {[llength $sinks] != $expected} {
    fail "$name reaches [llength $sinks] core pins, where $expected are expected"
  }
  if {$group ne "reg_req"} {
    incr shared_count
  }
  if {$group eq "cfg_rst_n"} {
    continue
  }
  foreach pin $sinks {
    set pin_name [get_full_name $pin]
    set core [lindex [split $pin_name /] 0]
    dict for {check slack} [slacks $pin] {
      set share ""
      if {$group ne "scan_en"} {
        set clock [get_pins $core/cfg_clk]
        if {$check eq "setup"} {
          set share [expr {[worst_arrival $pin max] - [clock_at $clock min]}]
        } else {
          set share [expr {[worst_arrival $pin min] - [clock_at $clock max]}]
        }
      }
      record $check $pin_name $group $slack $share
    }
    incr endpoint_count
  }
}

# Outputs: core pin through repeaters to the array pin
foreach port $bus_outputs {
  set driver [source_of $port]
  set core [lindex [split [get_full_name $driver] /] 0]
  set group [group_of [get_full_name $port]]
  set clock [get_pins $core/cfg_clk]
  dict for {check slack} [slacks $port] {
    if {$check eq "setup"} {
      set wire [expr {[worst_arrival $port max] - [worst_arrival $driver max]}]
      set share [expr {$wire + [dict get $register setup] + [clock_at $clock max] - $bus_latency}]
    } else {
      set wire [expr {[worst_arrival $port min] - [worst_arrival $driver min]}]
      set share [expr {$wire - [dict get $register hold] + [clock_at $clock min] - $bus_latency}]
    }
    record $check [get_full_name $port] $group $slack $share
  }
  incr endpoint_count
}
close $handle

if {$shared_count != 51} {
  fail "$shared_count shared nets timed, where 51 are expected"
}

# ---------------------------------------------------------------------------
# Transition and load limits
# ---------------------------------------------------------------------------
# Every pin on the broadcast nets, their repeaters and the cores' pins,
# keeps the limits of its view or cell. The report is read line by line,
# and the lines read must add up to the timer's own counts.

set net_pins {}
foreach cell [get_cells -quiet bus_*] {
  foreach pin [get_pins -of_objects $cell] {
    dict set net_pins [get_full_name $pin] 1
  }
}
foreach core $cores {
  foreach pin [get_pins -of_objects $core -filter "name=~reg_*"] {
    dict set net_pins [get_full_name $pin] 1
  }
  foreach name {scan_en cfg_rst_n} {
    dict set net_pins [get_full_name $core]/$name 1
  }
}
sta::with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
set section ""
set read {slew 0 capacitance 0}
set over {slew 0 capacitance 0}
set violators {}
foreach line [split $limits "\n"] {
  if {[regexp {^max (slew|capacitance)} $line -> kind]} {
    set section $kind
  } elseif {$section ne "" && [regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
    dict incr read $section
    if {[dict exists $net_pins $name]} {
      dict incr over $section
      lappend violators "$section $line"
    }
  }
}
if {[dict get $read slew] != [sta::max_slew_violation_count]
    || [dict get $read capacitance] != [sta::max_capacitance_violation_count]} {
  fail "read [dict get $read slew] slew and [dict get $read capacitance] load violations, where the timer counts\
    [sta::max_slew_violation_count] and [sta::max_capacitance_violation_count]"
}
set largest 0.0
foreach name [dict keys $net_pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {[string is double -strict $slew] && $slew > $largest} {
      set largest $slew
    }
  }
}

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

set summary [list [format {"pins": %d, "repeaters": %d, "over_max_transition": %d, "over_max_capacitance": %d, "largest_slew": %.2f, "bus_latency": %.2f} \
  [dict size $net_pins] [llength [get_cells -quiet bus_*]] [dict get $over slew] [dict get $over capacitance] $largest $bus_latency]]
puts "broadcast: $corner, $endpoint_count endpoints, bus register latency [format %.1f $bus_latency] ps"
foreach key [lsort [dict keys $results]] {
  lassign $key group check
  set list [lsort -real -index 0 [dict get $results $key]]
  lassign [lindex $list 0] worst endpoint
  set failing 0
  foreach item $list {
    if {[lindex $item 0] < 0} {
      incr failing
    }
  }
  set shares {}
  foreach item $list {
    if {[lindex $item 2] ne ""} {
      lappend shares [lindex $item 2]
    }
  }
  if {[llength $shares] > 0} {
    set shares [lsort -real $shares]
    set share_worst [expr {$check eq "setup" ? [lindex $shares end] : [lindex $shares 0]}]
    set share_json [format %.2f $share_worst]
  } else {
    set share_worst ""
    set share_json null
  }
  puts [format "  %-10s %-5s %5d endpoints, worst %9.2f ps (%s), %d negative, chip share %s" $group $check \
    [llength $list] $worst $endpoint $failing [expr {$share_worst eq "" ? "-" : [format "%.1f ps" $share_worst]}]]
  lappend summary [format {"%s_%s": {"endpoints": %d, "worst": %.2f, "negative": %d, "endpoint": "%s", "share": %s}} \
    $group $check [llength $list] $worst $failing $endpoint $share_json]
}
set handle [open $report a]
puts $handle "# limits: [llength $violators] pins of the broadcast nets over their limits"
foreach line $violators {
  puts $handle "# $line"
}
close $handle
set handle [open $out_dir/broadcast_$corner.json w]
puts $handle [format {{"corner": "%s", "period": %.1f, "share_limit": %.1f, %s}} $corner $period $chip_share [join $summary ", "]]
close $handle
puts "  [dict size $net_pins] pins, [dict get $over slew] over their max_transition,\
  [dict get $over capacitance] over their max_capacitance, largest transition [format %.1f $largest] ps"
puts "  report $report"
