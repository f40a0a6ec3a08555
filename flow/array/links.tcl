# ---------------------------------------------------------------------------
# links.tcl    Link slacks, clk insertion and tick and rst_n pipelines
# ---------------------------------------------------------------------------

set stage links
source [file join [file dirname [info script]] read_views.tcl]

# ---------------------------------------------------------------------------
# clk
# ---------------------------------------------------------------------------
# ARRAY_CLOCK=ideal times the links with clk ideal at every clk pin, as the
# offset windows need. ARRAY_CLOCK=tree propagates clk through the chip's
# clock tree from the array pin.

set period            666.0
set setup_uncertainty  20.0
set hold_uncertainty    8.0
set clock_transition   20.0
set clock_mode [expr {[info exists ::env(ARRAY_CLOCK)] ? $::env(ARRAY_CLOCK) : "ideal"}]
if {$clock_mode ni {ideal tree}} {
  fail "ARRAY_CLOCK is $clock_mode, not ideal or tree"
}

create_clock -name clk -period $period [get_ports clk]
if {$clock_mode eq "tree"} {
  set_propagated_clock [get_clocks clk]
  set_input_transition $clock_transition [get_ports clk]
} else {
  set_clock_transition $clock_transition [get_clocks clk]
}
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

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
# Insertion delay and neighbour budget
# ---------------------------------------------------------------------------
# Read before the derates are set, so the figures are those of the corner's
# tables. The offset is the arrival at the east (north) core less that at
# the west (south) core, as the offset windows take it. The derate of a
# pair is 5% of each core's insertion below the last tree cell that both
# clock paths pass, as the integration notes define it, and the pair's
# budget is the offset's size plus that derate, at most 100 ps.

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] == 1} {
    return [lindex $drivers 0]
  }
  if {[llength $drivers] == 0 && [llength [get_ports -quiet -of_objects $net]] == 1} {
    return port
  }
  return ""
}

# Tree cell outputs from the array pin down to a core's clk pin
proc clock_chain {pin} {
  set chain {}
  set current $pin
  for {set hop 0} {$hop < 200} {incr hop} {
    set driver [driver_of $current]
    if {$driver eq "port"} {
      return [lreverse $chain]
    }
    if {$driver eq ""} {
      fail "[get_full_name $pin] has no single clock driver on its way back"
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      fail "[get_full_name $pin] is clocked through [get_property $cell ref_name]"
    }
    lappend chain [get_full_name $driver]
    set current [get_pins [get_full_name $cell]/A]
  }
  fail "[get_full_name $pin] is more than 200 cells from the array pin"
}

proc last_common {first second} {
  set common clk
  foreach a $first b $second {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  return $common
}

proc rise_at {name kind} {
  if {$name eq "clk"} {
    set object [get_ports clk]
  } else {
    set object [get_pins $name]
  }
  set value [get_property $object arrival_${kind}_rise]
  if {![string is double -strict $value] || abs($value) > 1e5} {
    fail "no clock arrival at $name"
  }
  return $value
}

set derate_share  0.05
set budget_limit 100.0
if {$clock_mode eq "tree"} {
  set insertion {}
  set chains {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set pin [get_pins u_core_${row}_${column}/clk]
      set rise [get_property $pin arrival_max_rise]
      if {![string is double -strict $rise] || $rise <= 0 || $rise > 1e5} {
        fail "clk at u_core_${row}_${column} arrives at $rise, not through the tree"
      }
      dict set insertion $row $column $rise
      dict set chains u_core_${row}_${column} [clock_chain $pin]
    }
  }

  # Pairs as {axis from to common offset derate}
  set budget {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set here [dict get $insertion $row $column]
      set neighbours {}
      if {$column + 1 < $columns} {
        lappend neighbours ew $row [expr {$column + 1}]
      }
      if {$row + 1 < $rows} {
        lappend neighbours ns [expr {$row + 1}] $column
      }
      foreach {axis other_row other_column} $neighbours {
        set from u_core_${row}_${column}
        set to   u_core_${other_row}_${other_column}
        set there [dict get $insertion $other_row $other_column]
        set common [last_common [dict get $chains $from] [dict get $chains $to]]
        set shared [rise_at $common max]
        set derate [expr {$derate_share * (($here - $shared) + ($there - $shared))}]
        lappend budget [list $axis $from $to $common [expr {$there - $here}] $derate]
      }
    }
  }

  set values {}
  dict for {row entries} $insertion {
    dict for {column value} $entries {
      lappend values $value
    }
  }
  set values [lsort -real $values]
  puts [format "links: clk insertion %.1f to %.1f ps at %s" [lindex $values 0] [lindex $values end] $corner]
}

# ---------------------------------------------------------------------------
# Slack of every pair
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Constraints of the chip's tree for the hand-off
if {$clock_mode eq "tree"} {
  write_sdc $out_dir/array_func_$corner.sdc
}

# ---------------------------------------------------------------------------
# Clock report
# ---------------------------------------------------------------------------
# Beside the budget, the timer's own reading of each pair: the offset that
# a setup or hold check sees between the two clk pins once the derates are
# set and the shared path is credited, worst of both directions. It also
# holds the early reading of a clock path, which lies about 2% below the
# late one before any derate.

if {$clock_mode eq "tree"} {
  set rows_out {}
  set worst {}
  set over 0
  set over_sum 0
  set over_timed 0
  foreach entry $budget {
    lassign $entry axis from to common offset derate
    set late_from  [rise_at $from/clk max]
    set early_from [rise_at $from/clk min]
    set late_to    [rise_at $to/clk max]
    set early_to   [rise_at $to/clk min]
    set late_common  [rise_at $common max]
    set early_common [rise_at $common min]
    set timed [expr {max(
      ($late_from - $late_common) - ($early_to - $early_common),
      ($late_to - $late_common) - ($early_from - $early_common))}]
    set sum [expr {abs($offset) + $derate}]
    if {$sum > $budget_limit || $timed > $budget_limit} {
      incr over
    }
    if {$sum > $budget_limit} {
      incr over_sum
    }
    if {$timed > $budget_limit} {
      incr over_timed
    }
    lappend rows_out [list $axis $from $to $common $offset $derate $sum $timed]
    if {![dict exists $worst $axis] || $sum > [lindex [dict get $worst $axis] 6]} {
      dict set worst $axis [lindex $rows_out end]
    }
  }

  set handle [open $out_dir/clock_$corner.txt w]
  puts $handle "# clock $corner: clk insertion at the clk pins (ps, rising edge, no derates)"
  set line [format "# %-5s" row]
  for {set column 0} {$column < $columns} {incr column} {
    append line [format "%8s" "col $column"]
  }
  puts $handle $line
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "  %-5d" $row]
    for {set column 0} {$column < $columns} {incr column} {
      append line [format "%8.1f" [dict get $insertion $row $column]]
    }
    puts $handle $line
  }
  puts $handle [format "# insertion %.1f to %.1f ps, spread %.1f ps" [lindex $values 0] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
  puts $handle "# neighbour budget: offset (second less first), derate of 5% on each unshared insertion,"
  puts $handle "# their sum (limit $budget_limit ps), and the offset that the derated checks see"
  puts $handle [format "# %-4s %-12s %-12s %-24s %8s %8s %8s %8s" axis first second "last common" offset derate sum timed]
  foreach item $rows_out {
    puts $handle [format "  %-4s %-12s %-12s %-24s %8.1f %8.1f %8.1f %8.1f" {*}$item]
  }
  set json_axes {}
  foreach axis {ew ns} {
    set list {}
    foreach item $rows_out {
      if {[lindex $item 0] eq $axis} {
        lappend list $item
      }
    }
    set list [lsort -real -index 4 $list]
    set low  [lindex $list 0 4]
    set high [lindex $list end 4]
    lassign [dict get $worst $axis] - worst_from worst_to worst_common worst_offset worst_derate worst_sum
    set timed_worst [lindex [lsort -real [lmap item $list {lindex $item 7}]] end]
    puts $handle [format "# %s: %d pairs, offsets %.1f to %.1f ps, worst %s to %s: offset %.1f + derate %.1f = %.1f ps\
      (common %s), timed worst %.1f ps" $axis [llength $list] $low $high $worst_from $worst_to $worst_offset \
      $worst_derate $worst_sum $worst_common $timed_worst]
    puts [format "  %s: worst %s to %s, offset %.1f + derate %.1f = %.1f ps, timed %.1f ps" $axis $worst_from \
      $worst_to $worst_offset $worst_derate $worst_sum $timed_worst]
    set each [lmap item $list {format {{"from": "%s", "to": "%s", "common": "%s", "offset": %.2f, "derate": %.2f, "sum": %.2f, "timed": %.2f}} \
      {*}[lrange $item 1 end]}]
    lappend json_axes [format {"%s": {"pairs": %d, "low": %.2f, "high": %.2f, "largest": %.2f, "worst": {"from": "%s", "to": "%s", "common": "%s", "offset": %.2f, "derate": %.2f, "sum": %.2f}, "timed_worst": %.2f, "each": [%s]}} \
      $axis [llength $list] $low $high [expr {max(abs($low), abs($high))}] $worst_from $worst_to $worst_common \
      $worst_offset $worst_derate $worst_sum $timed_worst [join $each ", "]]
  }
  puts $handle "# $over pairs over $budget_limit ps: $over_sum by the sum, $over_timed as the checks see them"
  close $handle
  set pins_json {}
  dict for {row entries} $insertion {
    dict for {column value} $entries {
      lappend pins_json [format {"u_core_%d_%d": %.2f} $row $column $value]
    }
  }
  set handle [open $out_dir/clock_$corner.json w]
  puts $handle [format {{"corner": "%s", "limit": %.1f, "over": %d, "over_sum": %d, "over_timed": %d, "insertion": {"low": %.2f, "high": %.2f, "pins": {%s}}, "offsets": {%s}}} \
    $corner $budget_limit $over $over_sum $over_timed [lindex $values 0] [lindex $values end] [join $pins_json ", "] [join $json_axes ", "]]
  close $handle
}

set report $out_dir/[expr {$clock_mode eq "tree" ? "links_tree" : "links"}]_$corner.txt
set handle [open $report w]
puts $handle "# links $corner: [llength $pairs] pairs of a $rows x $columns array"
puts $handle "# netlist $netlist"
puts $handle "# parasitics $parasitics ([dict get $bare ew] abutted links without wire)"
puts $handle "# view $::env(CORE_LIB) ($dropped clock tree path groups dropped)"
if {$clock_mode eq "tree"} {
  puts $handle "# clk propagated through the clock tree from the array pin, period $period, transition $clock_transition\
    at the pin, uncertainty $setup_uncertainty setup and $hold_uncertainty hold, derates 0.95 early and 1.05 late"
} else {
  puts $handle "# clk ideal at every clk pin, period $period, transition $clock_transition,\
    uncertainty $setup_uncertainty setup and $hold_uncertainty hold, derates 0.95 early and 1.05 late"
}
puts $handle [format "# %-6s %-32s %-32s %-4s %-4s %9s %9s" check endpoint startpoint axis edge slack slew]

set slews {}
set slacks {}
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
    dict lappend slacks "$check $axis" [list $slack $endpoint $start]
  }
}
close $handle

# ---------------------------------------------------------------------------
# tick and rst_n pipelines
# ---------------------------------------------------------------------------
# With the tree, every core's tick and rst_n pin is traced back to the
# array pin, counting the registers on the way, which must be equal for
# all cores. Then every core pin and every register input after the
# source register is timed. rst_n has a setup arc in the view and no hold
# arc, so its core pins have setup slack alone.

if {$clock_mode eq "tree"} {
  set pipe_report $out_dir/pipelines_$corner.txt
  set handle [open $pipe_report w]
  puts $handle "# pipelines $corner: tick and rst_n, clk through the clock tree, derates 0.95 early and 1.05 late"
  puts $handle [format "# %-6s %-28s %-10s %9s" check endpoint stage slack]
  set pipe_results {}
  foreach signal {tick rst_n} {
    set depths {}
    set endpoints {}
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set pin [get_pins u_core_${row}_${column}/$signal]
        lappend endpoints [list $pin core]
        set depth 0
        set current $pin
        for {set hop 0} {$hop < 200} {incr hop} {
          set driver [driver_of $current]
          if {$driver eq "port"} {
            break
          }
          if {$driver eq ""} {
            fail "u_core_${row}_${column}/$signal has no single driver on its way back"
          }
          set cell [get_cells -of_objects $driver]
          set master [get_property $cell ref_name]
          if {[string match DFF* $master]} {
            incr depth
            set current [get_pins [get_full_name $cell]/D]
          } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set current [get_pins [get_full_name $cell]/A]
          } else {
            fail "u_core_${row}_${column}/$signal is driven through $master"
          }
        }
        dict lappend depths $depth u_core_${row}_${column}
      }
    }
    if {[dict size $depths] != 1} {
      fail "$signal reaches the cores through unequal register counts: [dict keys $depths]"
    }
    set depth [lindex [dict keys $depths] 0]
    puts $handle "# $signal: $depth registers from the array pin to every core"

    foreach cell [get_cells -quiet ${signal}_*] {
      if {[string match DFF* [get_property $cell ref_name]] && ![string match ${signal}_source_* [get_full_name $cell]]} {
        regexp "^${signal}_(entry|top)_" [get_full_name $cell] -> step
        lappend endpoints [list [get_pins [get_full_name $cell]/D] $step]
      }
    }
    foreach entry $endpoints {
      lassign $entry pin step
      foreach {check delay} {setup max hold min} {
        set path [find_timing_paths -to $pin -path_delay $delay]
        if {$path eq ""} {
          if {$signal eq "rst_n" && $step eq "core" && $check eq "hold"} {
            continue
          }
          fail "no $check path to [get_full_name $pin]"
        }
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          if {$signal eq "rst_n" && $step eq "core" && $check eq "hold"} {
            continue
          }
          fail "$check slack of [get_full_name $pin] is $slack"
        }
        puts $handle [format "%-8s %-28s %-10s %9.2f" $check [get_full_name $pin] $step $slack]
        dict lappend pipe_results "$signal $step $check" [list $slack [get_full_name $pin]]
      }
    }
    dict set pipe_results "$signal depth" $depth
  }
  close $handle

  set summary {}
  puts "links: $corner pipelines"
  foreach signal {tick rst_n} {
    puts "  $signal: [dict get $pipe_results "$signal depth"] registers to every core"
    foreach step {entry top core} {
      foreach check {setup hold} {
        if {![dict exists $pipe_results "$signal $step $check"]} {
          continue
        }
        set list [lsort -real -index 0 [dict get $pipe_results "$signal $step $check"]]
        lassign [lindex $list 0] worst endpoint
        puts [format "  %-5s %-5s %-5s %3d endpoints, worst %8.2f ps (%s)" $signal $step $check [llength $list] $worst $endpoint]
        lappend summary [format {"%s_%s_%s": {"endpoints": %d, "worst": %.2f, "endpoint": "%s"}} \
          $signal $step $check [llength $list] $worst $endpoint]
      }
    }
  }
  set handle [open $out_dir/pipelines_$corner.json w]
  puts $handle [format {{"corner": "%s", "tick_depth": %d, "rst_n_depth": %d, %s}} $corner \
    [dict get $pipe_results "tick depth"] [dict get $pipe_results "rst_n depth"] [join $summary ", "]]
  close $handle
}

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

puts "links: $corner, [llength $pairs] pairs of a $rows x $columns array, clk $clock_mode"
if {$clock_mode eq "ideal"} {
  puts [format "  clk pins       %.1f ps ideal" $clock_transition]
}
set summary {}
foreach check {setup hold} {
  foreach axis {ew ns} {
    set list [lsort -real -index 0 [dict get $slacks "$check $axis"]]
    lassign [lindex $list 0] worst endpoint start
    set failing 0
    foreach item $list {
      if {[lindex $item 0] < 0} {
        incr failing
      }
    }
    puts [format "  %-5s %s  %4d paths, worst %8.2f ps (%s from %s), %d negative" \
      $check $axis [llength $list] $worst $endpoint $start $failing]
    lappend summary [format {"%s_%s": {"paths": %d, "worst": %.2f, "negative": %d, "endpoint": "%s", "startpoint": "%s"}} \
      $check $axis [llength $list] $worst $failing $endpoint $start]
  }
}
set handle [open [file rootname $report].json w]
puts $handle [format {{"corner": "%s", "clock": "%s", "pairs": %d, %s}} $corner $clock_mode [llength $pairs] [join $summary ", "]]
close $handle
foreach axis {ew ns} {
  set values [lsort -real [dict get $slews $axis]]
  puts [format "  data pins, %s  %.1f to %.1f ps at the worst edge" $axis [lindex $values 0] [lindex $values end]]
}
puts "  report $report"
