# ---------------------------------------------------------------------------
# eco2.tcl    Memory write hold on the finished core, spares only
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common/read.tcl
run_hook eco
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(REPORTS)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set corners [list $::env(CORNER) ff]

proc eco_fail {message} {
  puts "eco2: FAIL: $message"
  exit 1
}

proc slack_summary {file corners} {
  set summary [open $file w]
  foreach corner $corners {
    puts $summary [format "%-3s wns_ps   %7.1f" $corner [sta::worst_slack -scene $corner -max]]
    puts $summary [format "%-3s tns_ps   %7.1f" $corner [sta::total_negative_slack -scene $corner -max]]
    puts $summary [format "%-3s hold_ps  %7.1f" $corner [sta::worst_slack -scene $corner -min]]
  }
  close $summary
}

# Parasitics of the released layout, one file a corner
read_spef -corner $::env(CORNER) $::env(SPEF_SLOW)
read_spef -corner ff $::env(SPEF_FAST)
slack_summary $reports/eco2_before.txt $corners

# Master and place of every cell before the change
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

# Registers by their RTL name, the part before the cell type of synthesis
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && [regexp {^([^$]+)\$} [plain_name $inst] -> rtl_name]} {
    dict set registers $rtl_name $inst
  }
}

proc register_cell {name} {
  global registers
  if {![dict exists $registers $name]} {
    eco_fail "no register $name"
  }
  dict get $registers $name
}

# Every bit of the named registers of one module instance
proc register_bits {prefix names} {
  global registers
  set found {}
  dict for {rtl_name inst} $registers {
    if {[string first "$prefix." $rtl_name] != 0} {
      continue
    }
    regsub {\[[0-9]+\]$} [string range $rtl_name [string length "$prefix."] end] {} base
    if {$base in $names} {
      lappend found $inst
    }
  }
  return $found
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    eco_fail "[plain_name $inst]/$pin is not connected"
  }
  return $net
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centroid {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [location $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

# Inputs that move to port_rst, so that no part of the reset trees behind
# them is taken for the old reset
set moved_keys {}

# Nets of one signal: the root and every net behind buffers and inverters,
# by name, each with its net and polarity (0 the signal, 1 its complement)
proc signal_tree {root polarity} {
  set tree [dict create [$root getName] [list $root $polarity 0]]
  set queue [list $root $polarity 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net net_polarity depth]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $::moved_keys "[$inst getName]/[[$iterm getMTerm] getName]"]} {
        continue
      }
      if {[regexp {^BUFx} $master]} {
        set next $net_polarity
      } elseif {[regexp {^INVx} $master]} {
        set next [expr {1 - $net_polarity}]
      } else {
        continue
      }
      set output [driver_of_inst $inst]
      if {$output ne "" && ![dict exists $tree [$output getName]]} {
        dict set tree [$output getName] [list $output $next [expr {$depth + 1}]]
        lappend queue $output $next [expr {$depth + 1}]
      }
    }
  }
  return $tree
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Gate inputs on a reset tree in the data cone of a register, each with the
# polarity of its net. The cone ends at registers, macros, ports and the tree.
proc reset_pins {flop tree} {
  set pins {}
  set d [$flop findITerm D]
  set net [pin_net $flop D]
  if {[dict exists $tree [$net getName]]} {
    return [list $d [lindex [dict get $tree [$net getName]] 1]]
  }
  set seen {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_iterm $net]
    if {$driver eq "" || [is_register [$driver getInst]]} {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set input [$iterm getNet]
      if {[dict exists $tree [$input getName]]} {
        lappend pins $iterm [lindex [dict get $tree [$input getName]] 1]
      } else {
        lappend queue $input
      }
    }
  }
  return $pins
}

# Registers whose data cone holds a gate
proc fanout_registers {gate} {
  set found {}
  set seen {}
  set queue [list [driver_of_inst $gate]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set found [$inst getName] $inst
      } else {
        lappend queue [driver_of_inst $inst]
      }
    }
  }
  dict values $found
}

# A net whose loads are all among the given pins, or buffers and inverters
# of such nets, and no port
proc covered {net pins} {
  global cover
  set name [$net getName]
  if {[dict exists $cover $name]} {
    return [dict get $cover $name]
  }
  dict set cover $name 0
  set result [expr {[llength [$net getBTerms]] == 0}]
  foreach iterm [$net getITerms] {
    if {!$result} {
      break
    }
    if {![$iterm isInputSignal] || [dict exists $pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
      set output [driver_of_inst $inst]
      if {$output ne "" && [covered $output $pins]} {
        continue
      }
    }
    set result 0
  }
  dict set cover $name $result
  return $result
}

# ---------------------------------------------------------------------------
# Spares and rewiring
# ---------------------------------------------------------------------------
# A spare is free while its output is open, and a spare flip-flop while its
# D is on its cluster's tie net. Spares and their tie nets are kept from
# repair, so that mark is lifted for each change and set again.

set spare_pool {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]} {
    continue
  }
  if {$kind eq "sdff"} {
    set free [expr {[[$inst findITerm D] getNet] ne "NULL" && [[[$inst findITerm D] getNet] getName] eq "${cluster}_tie"}]
  } else {
    set free [expr {[[$inst findITerm Y] getNet] eq "NULL"}]
  }
  if {$free} {
    dict lappend spare_pool $kind $inst
  }
}
set spares_used {}
set clusters_used {}
set touched {}

proc touch {net} {
  global touched
  if {$net ne "NULL" && $net ne ""} {
    dict set touched [$net getName] $net
  }
}

proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marks {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marks $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
  foreach object $marks {
    $object setDoNotTouch 1
  }
}

proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    eco_fail "net $name exists already"
  }
  odb::dbNet_create $block $name
}

# The free spare of one of the kinds that best serves a point, fed from
# another point when one is given, so that it stands along the way. A
# cluster already opened counts cluster_bonus um nearer, since each cluster
# opened costs its tie net a new route.
set cluster_bonus 10.0

proc spare_cost {inst point from} {
  global clusters_used cluster_bonus
  set place [location $inst]
  set cost [distance $place $point]
  if {$from ne ""} {
    set cost [expr {2 * $cost + [distance $from $place] - [distance $from $point]}]
  }
  regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster
  if {[dict exists $clusters_used $cluster]} {
    set cost [expr {$cost - $cluster_bonus}]
  }
  return $cost
}

proc claim {inst kind} {
  global spare_pool clusters_used
  dict set spare_pool $kind [lsearch -all -inline -not -exact [dict get $spare_pool $kind] $inst]
  regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster
  dict set clusters_used $cluster 1
  return $inst
}

# Where a cluster holds a BUFx4 beside its BUFx2, the stronger one counts
# kind_bonus um nearer.
set kind_bonus {bufx4 5.0}

proc take_spare {kinds point {from ""}} {
  global spare_pool kind_bonus
  set best ""
  foreach kind $kinds {
    if {![dict exists $spare_pool $kind]} {
      continue
    }
    set bonus [expr {[dict exists $kind_bonus $kind] ? [dict get $kind_bonus $kind] : 0.0}]
    foreach inst [dict get $spare_pool $kind] {
      set cost [expr {[spare_cost $inst $point $from] - $bonus}]
      if {$best eq "" || $cost < $best_cost} {
        set best $inst
        set best_kind $kind
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    eco_fail "no free spare of kind [join $kinds { or }] left"
  }
  claim $best $best_kind
}

# A spare of a kind near a point, its inputs on the given nets and its
# output on a new net, which is returned. Inputs not named stay tied low.
proc spare_gate {kind point function inputs output_name {from ""}} {
  global spares_used
  set inst [take_spare $kind $point $from]
  foreach {pin net} $inputs {
    rewire [$inst findITerm $pin] $net
  }
  set output [new_net $output_name]
  rewire [$inst findITerm [expr {$kind eq "sdff" ? "QN" : "Y"}]] $output
  lappend spares_used [list $inst $function $output_name $point]
  return $output
}

# A net carried from its driver towards a point through spare buffers,
# each the free one that gets nearest to the point within
# repeater_span um of the last driver and at most detour_limit um off the
# way. The last repeater's output is the named net.
set repeater_span 55.0
set detour_limit  15.0

proc carry {net point name} {
  global repeater_span detour_limit spare_pool spares_used kind_bonus
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    eco_fail "[$net getName] has no driver to carry"
  }
  set from [location [$driver getInst]]
  set chain {}
  while {[distance $from $point] > $repeater_span} {
    set best ""
    foreach kind {bufx4 buf} {
      if {![dict exists $spare_pool $kind]} {
        continue
      }
      set bonus [expr {[dict exists $kind_bonus $kind] ? [dict get $kind_bonus $kind] : 0.0}]
      foreach inst [dict get $spare_pool $kind] {
        set place [location $inst]
        set step [distance $from $place]
        set left [distance $place $point]
        if {$step > $repeater_span || $step + $left - [distance $from $point] > $detour_limit
            || $left > [distance $from $point] - 10.0} {
          continue
        }
        if {$best eq "" || $left - $bonus < $best_left} {
          set best $inst
          set best_kind $kind
          set best_left [expr {$left - $bonus}]
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lappend chain [claim $best $best_kind]
    set from [location $best]
  }
  set index 0
  foreach inst $chain {
    incr index
    set output [expr {$index == [llength $chain] ? $name : "${name}_r$index"}]
    rewire [$inst findITerm A] $net
    set net [new_net $output]
    rewire [$inst findITerm Y] $net
    lappend spares_used [list $inst "repeater of $name" $output [location $inst]]
  }
  return $net
}

# A net for loads near a point that its driver does not carry: a spare
# buffer beside the driver takes it, and repeaters carry it on when the
# point is more than tap_reach um away.
set tap_reach 20.0

proc tap {net point name} {
  global tap_reach spares_used
  set driver [location [[driver_iterm $net] getInst]]
  set inst [take_spare {bufx4 buf} $driver $driver]
  set near [expr {[distance [location $inst] $point] <= $tap_reach}]
  set output [new_net [expr {$near ? $name : "${name}_tap"}]]
  rewire [$inst findITerm A] $net
  rewire [$inst findITerm Y] $output
  lappend spares_used [list $inst "tap of [$net getName]" [$output getName] $driver]
  if {$near} {
    return $output
  }
  set output [carry $output $point $name]
  if {[$output getName] ne $name} {
    $output rename $name
  }
  return $output
}

# A signal in the asked polarity (0 its value, 1 its complement) near a
# point. The nearest net of its buffer tree serves, each buffer or inverter
# before it counted as level um (level_cost unless given), or a spare
# inverter on a net of the other polarity when that is more than
# inverter_cost um nearer. A far net is carried through repeaters, and with
# isolate the net is taken through a buffer beside its driver.
set inverter_cost 25.0
set level_cost    25.0

proc signal {root root_polarity polarity point name {what ""} {level ""} {isolate 0}} {
  global block inverter_cost level_cost repeater_span
  if {$level eq ""} {
    set level $level_cost
  }
  if {[$block findNet $name] ne "NULL"} {
    return [$block findNet $name]
  }
  set best ""
  set other ""
  dict for {net_name entry} [signal_tree $root $root_polarity] {
    lassign $entry net net_polarity depth
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      continue
    }
    set d [expr {[distance [location [$driver getInst]] $point] + $depth * $level}]
    if {$net_polarity == $polarity} {
      if {$best eq "" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    } elseif {$other eq "" || $d < $other_distance} {
      set other $net
      set other_distance $d
    }
  }
  if {$what eq ""} {
    set what [$root getName]
  }
  if {$best ne "" && ($other eq "" || $best_distance <= $other_distance + $inverter_cost)} {
    if {$isolate} {
      return [tap $best $point $name]
    }
    if {$best_distance > $repeater_span} {
      return [carry $best $point $name]
    }
    return $best
  }
  if {$other eq ""} {
    eco_fail "no driven net in the tree of [$root getName]"
  }
  if {$isolate} {
    set other [tap $other $point ${name}_far]
  } elseif {$other_distance > $repeater_span} {
    set other [carry $other $point ${name}_far]
  }
  spare_gate inv $point [expr {$polarity ? "!$what" : $what}] [list A $other] $name \
    [location [[driver_iterm $other] getInst]]
}

# A register's value (polarity 0) or complement (1). Its flip-flop has QN only.
proc register_signal {name polarity point label {isolate 0}} {
  signal [pin_net [register_cell $name] QN] 1 $polarity $point eco2_${label} $name "" $isolate
}

# ---------------------------------------------------------------------------
# Reset loads of each unit
# ---------------------------------------------------------------------------
# The registers that the patch moves to port_rst, by their RTL names. Each
# keeps its gates, and only the inputs that read the unit's reset move.

set units {
  regport   u_regport_core {state core_busy core_ack mem_req_route mem_req_bank mem_req_state mem_req_weight
                            clear_start mem_we mem_addr mem_wdata source_done memory_done}
  somatic   u_somatic      {bus_req bus_served staging_valid register_active register_read_op
                            register_read_capture register_read_result register_write_op mem_done
                            memory_enable memory_write}
  converter u_converter    {bus_req bus_served register_active register_read_op register_read_capture
                            register_write_op mem_done table_enable table_write}
}
for {set feeder 0} {$feeder < 8} {incr feeder} {
  lappend units feeder$feeder u_feeder$feeder {bus_req bus_served request_busy staged_valid staged_address
                                               sram_enable sram_write access_read access_write read_return mem_done}
}

# The core reset is the QN of the synchronizer's second stage. Each feeder
# registers it once more and resets from that register's QN.
set core_reset [pin_net [register_cell u_core_reset.settled] QN]
set core_tree  [signal_tree $core_reset 0]

set moved   {}
set loads   {}
set fixes   {}
set summary [open $reports/eco2_change.txt w]

foreach {label prefix names} $units {
  if {[string match feeder* $label]} {
    set reset_root [pin_net [register_cell $prefix.feeder_rst] QN]
    set tree [signal_tree $reset_root 1]
  } else {
    set reset_root $core_reset
    set tree $core_tree
  }
  set flops [register_bits $prefix $names]
  if {[llength $flops] == 0} {
    eco_fail "$label: no register of the patch found"
  }

  set pins {}
  set members {}
  foreach flop $flops {
    dict set members [$flop getName] 1
    set found [reset_pins $flop $tree]
    if {[llength $found] == 0} {
      eco_fail "$label: [plain_name $flop] has no reset input in its data cone"
    }
    foreach {iterm polarity} $found {
      dict set pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [list $iterm $polarity]
    }
  }

  # A reset net whose every load moves is moved whole, at the input of the
  # buffer or inverter that drives it, so the release's own buffers carry
  # port_rst to those loads
  set cover {}
  set merged {}
  dict for {key entry} $pins {
    lassign $entry iterm polarity
    set net [$iterm getNet]
    set top ""
    while {[covered $net $pins]} {
      set driver [driver_iterm $net]
      if {$driver eq "" || ![regexp {^(BUF|INV)x} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set top [[$driver getInst] findITerm A]
      set net [$top getNet]
    }
    if {$top eq ""} {
      dict set merged $key $entry
    } else {
      dict set merged "[[$top getInst] getName]/A" [list $top [lindex [dict get $tree [$net getName]] 1]]
    }
  }

  # A gate that also feeds a register which keeps the reset gives that
  # register a spare AND of its data and the old reset after the move
  set keeps {}
  dict for {key entry} $pins {
    set gate [[lindex $entry 0] getInst]
    if {[is_register $gate]} {
      continue
    }
    foreach flop [fanout_registers $gate] {
      if {![dict exists $members [$flop getName]] && ![[$flop getMaster] isBlock]} {
        dict set keeps [$flop getName] $flop
      }
    }
  }
  dict set fixes $label [list $reset_root [dict values $keeps]]
  dict set loads $label [dict values $merged]
  dict set moved $label $flops
  puts $summary [format "%-10s %3d registers  %3d reset inputs  %3d inputs moved  %d registers kept on the old reset" \
    $label [llength $flops] [dict size $pins] [dict size $merged] [dict size $keeps]]
}

dict for {label entries} $loads {
  foreach entry $entries {
    set iterm [lindex $entry 0]
    dict set moved_keys "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
}

# ---------------------------------------------------------------------------
# Held write at the register port
# ---------------------------------------------------------------------------
# mem_held is loaded with held_write_next & state in {DECODE, DISPATCH,
# MEMORY without done} & !port_rst, where held_write_next = mem_we &
# (route | (mem_addr[1:0] == 3 & !internal & !bank & (mem_addr[2] |
# !state))) of the decodes that the target registers take next, so their D
# nets serve. The state codes are DECODE 1, DISPATCH 2 and MEMORY 3.
# mem_hold = req_sync & mem_held is then one gate from flip-flops.

set hub_registers {}
foreach name {u_req_sync.q state[0] state[1] state[2] memory_done mem_we mem_addr[0] mem_addr[1]
              mem_addr[2] target_route target_internal target_bank target_state} {
  lappend hub_registers [register_cell u_regport_core.$name]
}
set hub [centroid $hub_registers]

proc port_signal {name polarity} {
  global hub
  set label [string map {u_regport_core. "" . _ \[ "" \] ""} $name]
  register_signal $name $polarity $hub hub_${label}_[lindex {p n} $polarity]
}

proc next_decode {name polarity} {
  global hub
  set net [pin_net [register_cell u_regport_core.target_$name] D]
  if {$polarity == 0} {
    return $net
  }
  spare_gate inv $hub "!${name} decode" [list A $net] eco2_hub_${name}_next_n
}

# mem_hold and the port's reset complement, from the two flip-flops. The
# spare flip-flop keeps its QN net, which carries on its scan chain.
set mem_held_flop [take_spare sdff $hub]
set mem_held_n    [[$mem_held_flop findITerm QN] getNet]
if {$mem_held_n eq "NULL"} {
  set mem_held_n [new_net eco2_hub_mem_held_n]
  rewire [$mem_held_flop findITerm QN] $mem_held_n
}
touch $mem_held_n
set request_n     [port_signal u_regport_core.u_req_sync.q 1]
set mem_hold      [spare_gate nor2 $hub "mem_hold = req_sync & mem_held" [list A $request_n B $mem_held_n] eco2_hub_mem_hold]
set mem_hold_far  [spare_gate {bufx4 buf} $hub "mem_hold towards the loads" [list A $mem_hold] eco2_hub_mem_hold_far]
set port_rst_n    [spare_gate oai21 $hub "port_rst complement, register port" \
  [list A1 $request_n A2 $mem_held_n B [signal $core_reset 0 0 $hub eco2_hub_rst rst]] eco2_regport_port_rst_n]

# held_write_next
set low_pair   [spare_gate nor2 $hub "mem_addr\[1:0\] == 3" \
  [list A [port_signal u_regport_core.mem_addr\[0\] 1] B [port_signal u_regport_core.mem_addr\[1\] 1]] eco2_hub_low_pair]
set plain      [spare_gate nor2 $hub "!internal & !bank, next" \
  [list A [next_decode internal 0] B [next_decode bank 0]] eco2_hub_plain_window]
set state_low  [spare_gate nor2 $hub "!mem_addr\[2\] & state, next" \
  [list A [port_signal u_regport_core.mem_addr\[2\] 0] B [next_decode state 1]] eco2_hub_state_low]
set not_commit [spare_gate nand2 $hub "!(mem_addr\[1:0\] == 3 & !internal & !bank), next" \
  [list A $low_pair B $plain] eco2_hub_not_commit]
set write      [spare_gate oai21 $hub "route write or wide-word commit, next" \
  [list A1 $state_low A2 $not_commit B [next_decode route 1]] eco2_hub_write]

# State that stays in DISPATCH or MEMORY, with mem_we and no reset
set busy_state [spare_gate aoi21 $hub "state in DECODE, DISPATCH, MEMORY" \
  [list A1 [port_signal u_regport_core.state\[0\] 1] A2 [port_signal u_regport_core.state\[1\] 1] \
        B [port_signal u_regport_core.state\[2\] 0]] eco2_hub_busy_state]
set both_low   [spare_gate nor2 $hub "state\[1:0\] == 3" \
  [list A [port_signal u_regport_core.state\[0\] 1] B [port_signal u_regport_core.state\[1\] 1]] eco2_hub_both_low]
set not_ending [spare_gate nand2 $hub "!(MEMORY & memory_done)" \
  [list A $both_low B [port_signal u_regport_core.memory_done 0]] eco2_hub_not_ending]
set not_stay   [spare_gate nand2 $hub "!(state stays in DISPATCH or MEMORY)" \
  [list A $busy_state B $not_ending] eco2_hub_not_stay]
set not_open   [spare_gate nand2 $hub "!(mem_we & !port_rst)" \
  [list A [port_signal u_regport_core.mem_we 0] B $port_rst_n] eco2_hub_not_open]
set enable     [spare_gate nor2 $hub "mem_held enable" [list A $not_stay B $not_open] eco2_hub_held_enable]

# An AO22 whose B pair stays on the tie-low net is an AND2
set held_next  [spare_gate ao22 [location $mem_held_flop] "mem_held D" [list A1 $write A2 $enable] eco2_hub_mem_held_d]
rewire [$mem_held_flop findITerm D] $held_next
lappend spares_used [list $mem_held_flop "mem_held, complement on QN" [$mem_held_n getName] $hub]

# The spare flip-flop that holds each new register of the RTL, for the
# equivalence check
set register_map [open [file rootname $::env(OUTPUT_DB)]_registers.txt w]
puts $register_map "[$mem_held_flop getName] u_regport_core.mem_held"
close $register_map

# ---------------------------------------------------------------------------
# port_rst by groups of loads
# ---------------------------------------------------------------------------
# The reset tree reaches every load late, so rst is read from its own nets
# by each group and joined with the hold there, in one gate beside at most
# group_limit loads. The hold term is carried once to each unit, where
# the register port's hold and request nets are tapped, so only the early
# signals cross the core.

set group_limit 8

# A group whose loads lie more than drive_reach um from its middle in all
# is driven through a spare buffer. An x1 gate driving eight loads over
# 150 um took 181 ps at SS on the spare trial, against about 90 ps with a
# buffer behind it.
set drive_reach 40.0

# The point of a group of loads nearest to another point
proc entry_point {iterms point} {
  set best ""
  foreach iterm $iterms {
    set place [location [$iterm getInst]]
    if {$best eq "" || [distance $place $point] < [distance $best $point]} {
      set best $place
    }
  }
  return $best
}

# Loads split by place into groups, halving along the longer side
proc split_loads {iterms parts} {
  if {$parts <= 1 || [llength $iterms] <= 1} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach iterm $iterms {
    lassign [location [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $iterm]
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lmap entry [lsort -real -index $axis $keyed] {lindex $entry 2}]
  set half [expr {[llength $sorted] / 2}]
  set low_parts [expr {$parts / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $low_parts] \
         [split_loads [lrange $sorted $half end] [expr {$parts - $low_parts}]]
}

# The gate of one group: port_rst (polarity 0) or its complement
proc group_gate {label polarity point index} {
  global core_reset fixes mem_hold_far
  set name eco2_${label}_port_rst[lindex {"" _n} $polarity]_$index
  set tag  eco2_${label}_$index
  switch -glob $label {
    regport {
      # port_rst = rst & !mem_hold
      if {$polarity == 0} {
        return [spare_gate nor2 $point "port_rst, register port" \
          [list A [signal $core_reset 0 1 $point ${tag}_rst_n rst 0] \
                B [signal $mem_hold_far 0 0 $point eco2_${label}_mem_hold mem_hold]] $name]
      }
      return [spare_gate nand2 $point "port_rst complement, register port" \
        [list A [signal $core_reset 0 0 $point ${tag}_rst rst 0] \
              B [signal $mem_hold_far 0 1 $point ${tag}_mem_hold_n mem_hold]] $name]
    }
    feeder* {
      # port_rst = feeder_rst & !mem_req
      set feeder [string range $label 6 end]
      set reset_root [lindex [dict get $fixes $label] 0]
      set request_name u_regport_core.mem_req_weight\[$feeder\]
      if {$polarity == 0} {
        return [spare_gate nor2 $point "port_rst, feeder $feeder" \
          [list A [signal $reset_root 1 1 $point ${tag}_rst_n feeder_rst 0] \
                B [register_signal $request_name 0 $point ${label}_mem_req]] $name]
      }
      return [spare_gate nand2 $point "port_rst complement, feeder $feeder" \
        [list A [signal $reset_root 1 0 $point ${tag}_rst feeder_rst 0] \
              B [register_signal $request_name 1 $point ${label}_mem_req_n 1]] $name]
    }
    default {
      # port_rst = rst & !(mem_hold & mem_req)
      set request_name u_regport_core.[expr {$label eq "somatic" ? "mem_req_state" : "mem_req_route"}]
      if {$polarity == 0} {
        return [spare_gate aoi21 $point "port_rst, $label" \
          [list A1 [signal $mem_hold_far 0 0 $point eco2_${label}_mem_hold mem_hold] \
                A2 [register_signal $request_name 0 $point ${label}_mem_req] \
                B  [signal $core_reset 0 1 $point ${tag}_rst_n rst 0]] $name]
      }
      return [spare_gate oai21 $point "port_rst complement, $label" \
        [list A1 [signal $mem_hold_far 0 1 $point ${tag}_mem_hold_n mem_hold] \
              A2 [register_signal $request_name 1 $point ${label}_${index}_mem_req_n] \
              B  [signal $core_reset 0 0 $point ${tag}_rst rst 0]] $name]
    }
  }
}

set moved_pins 0
dict for {label entries} $loads {
  # The hold term carried to where the unit's loads begin
  set all [lmap entry $entries {lindex $entry 0}]
  set entry [entry_point $all $hub]
  if {$label ne "regport" && ![string match feeder* $label]} {
    signal $mem_hold_far 0 0 $entry eco2_${label}_mem_hold mem_hold
    register_signal u_regport_core.[expr {$label eq "somatic" ? "mem_req_state" : "mem_req_route"}] 0 $entry \
      ${label}_mem_req 1
  }
  set index 0
  foreach polarity {0 1} {
    set iterms {}
    foreach item $entries {
      if {[lindex $item 1] == $polarity} {
        lappend iterms [lindex $item 0]
      }
    }
    if {[llength $iterms] == 0} {
      continue
    }
    set groups {}
    set queue [list $iterms]
    while {[llength $queue] > 0} {
      set queue [lassign $queue group]
      if {[llength $group] > $group_limit} {
        lappend queue {*}[split_loads $group 2]
      } else {
        lappend groups $group
      }
    }
    foreach group $groups {
      set point [centroid [lmap iterm $group {$iterm getInst}]]
      set gate [group_gate $label $polarity $point $index]
      set spread 0.0
      foreach iterm $group {
        set spread [expr {$spread + [distance $point [location [$iterm getInst]]]}]
      }
      if {$spread > $drive_reach} {
        set gate [spare_gate {bufx4 buf} $point "port_rst driver, $label" [list A $gate] [$gate getName]_drive $point]
      }
      foreach iterm $group {
        rewire $iterm $gate
        incr moved_pins
      }
      puts $summary [format "%-10s polarity %d  group %2d  %2d loads at %7.2f %7.2f" \
        $label $polarity $index [llength $group] {*}$point]
      incr index
    }
  }
}

# Registers that keep the old reset: D = D & !reset, by an AO22 whose B
# pair stays tied low when one is free within and_reach um, or else by an
# inverter and a NOR2
set and_reach 12.0

proc nearest_free {kind point} {
  global spare_pool
  set best 1e9
  foreach inst [dict get $spare_pool $kind] {
    set best [expr {min($best, [distance [location $inst] $point])}]
  }
  return $best
}

set kept 0
dict for {label entry} $fixes {
  lassign $entry reset_root flops
  set root_polarity [expr {[string match feeder* $label] ? 1 : 0}]
  foreach flop $flops {
    set point [location $flop]
    set name [string map {. _ \[ _ \] ""} [lindex [split [plain_name $flop] \$] 0]]
    set old_reset [expr {$root_polarity ? "feeder_rst" : "rst"}]
    set rst_n [signal $reset_root $root_polarity 1 $point eco2_${name}_rst_n $old_reset]
    set data [pin_net $flop D]
    set function "[lindex [split [plain_name $flop] \$] 0] kept on the old reset"
    if {[nearest_free ao22 $point] <= $and_reach} {
      set gated [spare_gate ao22 $point $function [list A1 $data A2 $rst_n] eco2_${name}_d]
    } else {
      set data_n [spare_gate inv $point "!D of [lindex [split [plain_name $flop] \$] 0]" [list A $data] eco2_${name}_d_n]
      set reset [signal $reset_root $root_polarity 0 $point eco2_${name}_rst $old_reset]
      set gated [spare_gate nor2 $point $function [list A $data_n B $reset] eco2_${name}_d]
    }
    rewire [$flop findITerm D] $gated
    incr kept
  }
}

puts $summary "reset inputs moved:            $moved_pins"
puts $summary "registers kept on old reset:   $kept"
puts $summary ""
puts $summary "spares used: [llength $spares_used]"
foreach entry $spares_used {
  lassign $entry inst function net
  lassign [location $inst] x y
  puts $summary [format "  %-22s %-22s %8.3f %8.3f  %-28s %s" [$inst getName] [[$inst getMaster] getName] \
    $x $y $net $function]
}

# ---------------------------------------------------------------------------
# Nothing but wiring changed
# ---------------------------------------------------------------------------

set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  if {![dict exists $start $name]
      || [dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    eco_fail "cell $name was added, resized or moved"
  }
}
if {$count != [dict size $start]} {
  eco_fail "[expr {[dict size $start] - $count}] cells were removed"
}

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------

dict for {name net} $touched {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco2: [dict size $touched] nets routed again"
puts $summary ""
puts $summary "nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $summary "  $name"
}
close $summary

global_route -end_incremental -congestion_report_file $reports/eco2_congestion.rpt
detailed_route -output_drc $reports/eco2_drc.rpt -verbose 1

# Diodes would add cells, so an antenna violation stops the stage
set antenna_count [check_antennas -report_file $reports/eco2_antenna.rpt]
if {$antenna_count > 0} {
  eco_fail "$antenna_count antenna violations, see $reports/eco2_antenna.rpt"
}

# ---------------------------------------------------------------------------
# Save and reports on extracted wires
# ---------------------------------------------------------------------------

source flow/common/save.tcl
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} [file rootname $::env(OUTPUT_DB)].v

set spef [file rootname $::env(OUTPUT_DB)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef
slack_summary $reports/eco2_summary.txt $corners
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/eco2_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/eco2_hold.rpt
report_checks -through [get_nets eco2_*] -path_delay min_max -format full_clock_expanded > $reports/eco2_change_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco2_electrical.rpt

# Setup and hold again with sign-off's 5% derate on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
slack_summary $reports/eco2_summary_ocv.txt $corners
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/eco2_setup_ocv.rpt

# Setup of the moved registers at the slow corner, by unit
set table [open $reports/eco2_units.txt w]
puts $table [format "%-10s %9s %9s %9s" unit registers failing worst_ps]
dict for {label flops} $moved {
  set worst ""
  set failing 0
  foreach flop $flops {
    set paths [find_timing_paths -to [get_pins [$flop getName]/D] -path_delay max -corner $::env(CORNER)]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $table [format "%-10s %9d %9d %9.1f" $label [llength $flops] $failing $worst]
}
close $table
