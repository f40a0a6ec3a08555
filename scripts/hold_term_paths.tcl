# ---------------------------------------------------------------------------
# hold_term_paths.tcl    Worst paths of the held-write term and request level
# ---------------------------------------------------------------------------

set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Sign-off's derate
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set out_dir [setting CHECKS_DIR $build/checks]/hold_term
file mkdir $out_dir
set report $out_dir/${corner}_$mode.rpt
set summary [open $out_dir/${corner}_$mode.txt w]

# Launch registers of the hold term and the request level
set sources {
  request_level u_regport_core.u_req_sync.q*
  held_write    u_regport_core.mem_held*
}
foreach {label pattern} $sources {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    fail "$label: expected one register for $pattern, found [llength $cells]"
  }
  set paths [find_timing_paths -from $cells -path_delay max -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    fail "$label: no timed path from $pattern"
  }
  set endpoints {}
  foreach path $paths {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set endpoints [lsort -real -index 1 $endpoints]
  puts $summary [format "%-14s %-40s %3d endpoints, worst %7.1f ps" $label [get_full_name $cells] \
    [llength $endpoints] [lindex $endpoints 0 1]]
  foreach endpoint [lrange $endpoints 0 4] {
    puts $summary [format "    %8.1f ps  %s" [lindex $endpoint 1] [lindex $endpoint 0]]
  }
  report_checks -from $cells -path_delay max -format full_clock_expanded >> $report
}
close $summary
puts [read [open $out_dir/${corner}_$mode.txt]]
