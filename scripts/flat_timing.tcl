# ---------------------------------------------------------------------------
# flat_timing.tcl    Flat setup and hold of the core with its tiles
# ---------------------------------------------------------------------------
# clock_tree.tcl and boundary_models.tcl source this file with flat_load_only
# set, so it stops once the design and constraints are read (the constraints
# too are left out with flat_without_constraints).

proc fail {message} {
  puts "flat_timing: FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set build    [setting BUILD_DIR build]
set estimate [setting ESTIMATE_DIR $build/checks/estimate]
set threads  [setting THREADS 4]
set in_openroad [expr {[info commands ord::get_db] ne ""}]

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set lef_dir  $platform/lef
set lib_dir  $platform/lib/NLDM
set macros   {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}

proc read_libraries {corner with_lefs} {
  global lef_dir lib_dir macros
  if {$with_lefs} {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
      read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macros {
      read_lef $lef_dir/$macro.lef
    }
  }
  set group_files {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib}
  foreach flavour {LVT RVT SLVT} {
    foreach group $group_files {
      read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${flavour}_[string toupper $corner]_nldm] $group]
    }
  }
  # The SRAM macros have a typical view only, read at every corner
  foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
  }
}

# ---------------------------------------------------------------------------
# Placed data: netlist and estimated parasitics of one level, in a run
# of its own
# ---------------------------------------------------------------------------

if {[info exists ::env(ESTIMATE_LEVEL)]} {
  set level $::env(ESTIMATE_LEVEL)
  read_libraries ss 1
  if {$level eq "nc_core"} {
    read_lef $build/nc_tile/views/nc_tile.lef
    read_liberty $build/nc_tile/views/nc_tile_ss.lib
  }
  read_def $build/$level/placed.def
  source $platform/setRC.tcl
  file mkdir $estimate
  estimate_parasitics -placement -spef_file $estimate/$level.spef.new
  write_verilog $estimate/$level.v.new
  file rename -force $estimate/$level.spef.new $estimate/$level.spef
  file rename -force $estimate/$level.v.new $estimate/$level.v
  exit 0
}

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

set corner [string tolower [setting CORNER ss]]
set mode   [setting MODE func]
if {$corner ni {ss tt ff}} {
  fail "CORNER must be ss, tt or ff, not $corner"
}
if {$mode ni {func shift}} {
  fail "MODE must be func or shift, not $mode"
}
set sdc constraints/nc_core_$mode.sdc
if {![file exists $sdc]} {
  fail "missing $sdc (run from the repository root)"
}
if {[info commands sta::set_thread_count] ne ""} {
  sta::set_thread_count $threads
}

# ---------------------------------------------------------------------------
# Data of each level: routed if present, else placed with estimated wires
# ---------------------------------------------------------------------------

set all_routed 1
foreach level {nc_tile nc_core} {
  set dir $build/$level
  if {[file exists $dir/final.v] && [file exists $dir/final_$corner.spef]} {
    dict set netlist $level $dir/final.v
    dict set parasitics $level $dir/final_$corner.spef
    dict set source $level "routed, $dir/final.v and final_$corner.spef"
    continue
  }
  if {![file exists $dir/placed.def]} {
    fail "$level has neither final.v with final_$corner.spef nor placed.def"
  }

  # Estimates are redone when the placement is newer
  set all_routed 0
  set stale [expr {![file exists $estimate/$level.spef] || ![file exists $estimate/$level.v]}]
  if {!$stale} {
    set stale [expr {[file mtime $dir/placed.def] > [file mtime $estimate/$level.spef]}]
  }
  if {$stale} {
    file mkdir $estimate
    set ::env(ESTIMATE_LEVEL) $level
    set openroad [setting OPENROAD openroad]
    if {[catch {exec $openroad -exit -no_splash -threads $threads [info script] > $estimate/$level.log 2>@1} message]} {
      fail "estimating $level parasitics failed, see $estimate/$level.log"
    }
    unset ::env(ESTIMATE_LEVEL)
  }
  dict set netlist $level $estimate/$level.v
  dict set parasitics $level $estimate/$level.spef
  dict set source $level "placed, $dir/placed.def with wires estimated from placement"
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_libraries $corner $in_openroad
read_verilog [dict get $netlist nc_tile]
read_verilog [dict get $netlist nc_core]
if {$in_openroad} {
  link_design -hier nc_core
} else {
  link_design nc_core
}

set tiles [lsort [lsearch -all -inline -regexp [lmap cell [get_cells -quiet u_tile*] {get_full_name $cell}] {^u_tile\d+$}]]
if {[llength $tiles] != 8} {
  fail "expected 8 nc_tile instances, found [llength $tiles] ($tiles)"
}

read_spef [dict get $parasitics nc_core]
foreach tile $tiles {
  read_spef -path $tile [dict get $parasitics nc_tile]
}

# Clocks are propagated only when every level has its tree
if {$all_routed} {
  set ::clock_tree_built 1
  set clock_state "propagated through the built trees"
} else {
  set clock_state "ideal, since not every level has a clock tree yet"
}
if {![info exists flat_without_constraints]} {
  read_sdc $sdc
  if {$all_routed} {
    set_propagated_clock [all_clocks]
  }
}

puts "flat_timing: corner $corner, mode $mode"
foreach level {nc_core nc_tile} {
  puts [format "  %-8s %s" $level [dict get $source $level]]
}
puts [format "  %-8s %s" tiles [join $tiles " "]]
puts [format "  %-8s %s" clocks $clock_state]

if {[info exists flat_load_only]} {
  return
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set out_dir [setting CHECKS_DIR $build/checks]/flat
file mkdir $out_dir
set report $out_dir/${corner}_$mode.rpt
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -format full_clock_expanded >> $report
report_checks -path_delay min -format full_clock_expanded >> $report

set figures {}
foreach {check side} {setup max hold min} {
  with_output_to_variable text [list report_worst_slack -$side -digits 1]
  with_output_to_variable total_text [list report_tns -$side -digits 1]
  append text $total_text
  if {![regexp "worst slack $side (\\S+)" $text -> slack] || ![string is double -strict $slack]} {
    fail "can't read the $check worst slack from: [string trim $text]"
  }
  if {![regexp "tns $side (\\S+)" $text -> total] || ![string is double -strict $total]} {
    fail "can't read the $check total negative slack from: [string trim $text]"
  }
  dict set figures $check [list $slack $total]
}

# SS is judged for setup and hold, FF for hold, TT is only reported
set judged [dict get {ss {setup hold} ff {hold} tt {}} $corner]
set misses {}
foreach check {setup hold} {
  lassign [dict get $figures $check] slack total
  set role [expr {$check in $judged ? "judged" : "reported"}]
  puts [format "  %-8s worst slack %8.1f ps   tns %10.1f ps   %s" $check $slack $total $role]
  if {$check in $judged && $slack < 0} {
    lappend misses "$check [format %.1f $slack] ps"
  }
}
puts "  paths    $report"

if {[llength $misses] > 0} {
  fail "[join $misses {, }] at $corner in mode $mode"
}
puts "flat_timing: PASS: corner $corner, mode $mode"
