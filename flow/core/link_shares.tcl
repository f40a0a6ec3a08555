# ---------------------------------------------------------------------------
# link_shares.tcl    Link paths of a stage against their shares
# ---------------------------------------------------------------------------

source flow/common/read.tcl

# A database with a clock tree is timed on it, one without on ideal clocks
set block [ord::get_db_block]
set built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set built 1
    break
  }
}
# Port delays follow the mean register arrival on the wires that are loaded
# when the constraints are read, so the wires come first, and once more
# after the loads that the constraints set
proc read_wires {} {
  if {[info exists ::env(SPEF_SLOW)]} {
    read_spef -corner $::env(CORNER) $::env(SPEF_SLOW)
    read_spef -corner ff $::env(SPEF_FAST)
  } else {
    estimate_parasitics -placement
  }
}
read_wires
if {$built} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  run_hook read
  read_wires
}

# Shares and margins as the constraints give them
set sdc_text [read [open constraints/nc_core_common.sdc]]
foreach name {link_output_late link_output_early link_input_late link_input_early clk_setup_margin clk_hold_margin} {
  if {![regexp "\nset $name +(\[0-9.\]+)" $sdc_text -> value]} {
    error "no $name in constraints/nc_core_common.sdc"
  }
  set share($name) $value
}

# The router times an output delay's reference pin like a capture clock pin,
# early for setup and late for hold with reconvergence credit, and reads the
# outputs about 35 ps slower at SS than sign-off, which times that pin on the
# side of the data. Each output delay is therefore set again against the
# clock edge, less the reference register's late arrival at the stage corner
# for -max and its early arrival at ff for -min, as sign-off reads it.
proc reference_arrival {pin corner which} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin] at $corner"
  }
  return [expr {$which eq "late" ? $late : $early}]
}

if {$built} {
  set reference [lindex [at_mean_arrival clk] end]
  set period [get_property [get_clocks clk] period]
  set late  [reference_arrival $reference $::env(CORNER) late]
  set early [reference_arrival $reference ff early]
  set outputs [get_ports -filter "direction == output" mesh_*]
  set_output_delay -clock clk -max [expr {$period - $share(clk_setup_margin) - $share(link_output_late) - $late}] $outputs
  set_output_delay -clock clk -min [expr {$share(clk_hold_margin) - $share(link_output_early) - $early}] $outputs
}

# Used share of a port: the share less the slack of its worst path, the
# longest at the stage corner and the shortest at ff
proc port_slack {port kind corner} {
  set path [lindex [find_timing_paths -through [get_ports $port] -path_delay $kind -scene $corner -group_path_count 1] 0]
  if {$path eq ""} {
    error "no $kind path through $port at $corner"
  }
  return [get_property $path slack]
}

set report [open $::env(REPORT) w]
puts $report [format "# link shares of %s, %s" $::env(INPUT_DB) [expr {$built ? "clock tree" : "ideal clocks"}]]
puts $report [format "%-20s %5s %9s %9s %9s %9s %9s %9s" group pins late_ps share_ps worst_pin early_ps share_ps worst_pin]
set failures 0
foreach side {n e s w} {
  foreach direction {in out} {
    foreach kind {output input} {
      set ports {}
      foreach port [get_ports mesh_${side}_${direction}_*] {
        if {[get_property $port direction] eq ($kind eq "output" ? "output" : "input")} {
          lappend ports [get_full_name $port]
        }
      }
      set late  {}
      set early {}
      foreach port $ports {
        set used_late  [expr {$share(link_${kind}_late) - [port_slack $port max $::env(CORNER)]}]
        set used_early [expr {$share(link_${kind}_early) + [port_slack $port min ff]}]
        if {$late eq "" || $used_late > [lindex $late 0]} {
          set late [list $used_late $port]
        }
        if {$early eq "" || $used_early < [lindex $early 0]} {
          set early [list $used_early $port]
        }
      }
      if {[lindex $late 0] > $share(link_${kind}_late) || [lindex $early 0] < $share(link_${kind}_early)} {
        incr failures
      }
      puts $report [format "%-20s %5d %9.1f %9.1f %-18s %9.1f %9.1f %-18s" mesh_${side}_${direction}_$kind [llength $ports] \
        [lindex $late 0] $share(link_${kind}_late) [lindex $late 1] [lindex $early 0] $share(link_${kind}_early) [lindex $early 1]]
    }
  }
}
puts $report "groups over their shares: $failures"
close $report
