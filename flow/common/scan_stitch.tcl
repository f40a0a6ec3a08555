# ---------------------------------------------------------------------------
# scan_stitch.tcl    Stitch scan chains by placement order
# ---------------------------------------------------------------------------
# Runs after a first global placement. Each clock's scan flip-flops are taken
# in a serpentine over bands of rows and cut into its share of the chains, so
# a chain is a compact strip with short links. Chains never mix clocks, since
# there are no lockup latches. SCAN_CHAINS shares the scan_in bits among the
# clocks in port order ("clk 15 cfg_clk 1"); a design with one clock needs
# none. Chain segments of hardened blocks (pins scan_in[k], scan_out[k]) are
# shared out over the chains of the first clock, each spliced in beside its
# nearest flip-flop. SDFH has only QN, so every stage inverts.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Chains and clocks
# ---------------------------------------------------------------------------

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[info exists ::env(SCAN_CHAINS)]} {
  set shares $::env(SCAN_CHAINS)
} elseif {[llength $clocks] == 1} {
  set shares [list [lindex $clocks 0] $chain_count]
} else {
  error "clocks $clocks need SCAN_CHAINS to share the $chain_count chains"
}
if {[tcl::mathop::+ {*}[dict values $shares]] != $chain_count} {
  error "SCAN_CHAINS ($shares) does not add up to $chain_count chains"
}

# Scan flip-flops by clock
set flops_of {}
foreach clock [dict keys $shares] {
  dict set flops_of $clock {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend flops_of $clock $inst
    }
  }
}
set flop_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_total
  }
}
set placed_total [tcl::mathop::+ {*}[lmap flops [dict values $flops_of] {llength $flops}]]
if {$placed_total != $flop_total} {
  error "[expr {$flop_total - $placed_total}] scan flip-flops are on no clock of SCAN_CHAINS"
}

# Chain segments of hardened blocks
set segments {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  for {set bit 0} {[$inst findITerm "scan_in\[$bit\]"] ne "NULL"} {incr bit} {
    lappend segments [list $inst $bit]
  }
}

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

# Serpentine order over bands of 8 rows, about 2 um high
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {($row % 2) ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# Net on a port or pin, made where there is none
proc net_of {block term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Tie cell left driving nothing once a chain takes its load. Synthesis may
# have put a port buffer behind the tie, which goes first.
proc drop_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    return
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  set master [[$driver getMaster] getName]
  if {[string match TIE* $master]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  } elseif {[string match BUF* $master]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    drop_tie $input
  }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

set band  [expr {round(8 * 0.27 * $dbu)}]
set chain 0
set first_clock [lindex [dict keys $shares] 0]

dict for {clock count} $shares {
  set ordered [serpentine [dict get $flops_of $clock] $band]
  set total [llength $ordered]

  for {set part 0} {$part < $count} {incr part} {
    set stages [lrange $ordered [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]

    # Splice in this chain's share of the block segments, each beside its nearest flip-flop
    if {$clock eq $first_clock} {
      set take [expr {([llength $segments] + $count - $part - 1) / ($count - $part)}]
      for {set taken 0} {$taken < $take} {incr taken} {
        set best {}
        foreach segment $segments {
          lassign $segment inst bit
          lassign [[$inst findITerm "scan_in\[$bit\]"] getAvgXY] found sx sy
          set index 0
          foreach stage $stages {
            if {[llength $stage] == 1} {
              lassign [$stage getLocation] x y
              set distance [expr {abs($x - $sx) + abs($y - $sy)}]
              if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $segment $index]
              }
            }
            incr index
          }
        }
        lassign $best distance segment index
        set segments [lsearch -all -inline -not -exact $segments $segment]
        set stages [linsert $stages [expr {$index + 1}] $segment]
      }
    }

    set previous [net_of $block [$block findBTerm "scan_in\[$chain\]"] "scan_in\[$chain\]"]
    foreach stage $stages {
      if {[llength $stage] == 2} {
        lassign $stage inst bit
        set input [$inst findITerm "scan_in\[$bit\]"]
        set tied [$input getNet]
        $input disconnect
        drop_tie $tied
        $input connect $previous
        set previous [net_of $block [$inst findITerm "scan_out\[$bit\]"] "[$inst getName]_scan_out_$bit"]
      } else {
        [$stage findITerm SI] connect $previous
        set previous [[$stage findITerm QN] getNet]
      }
    }

    # The scan output leaves the tie of the netlist for the last stage
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    drop_tie $tied
    $out connect $previous

    puts "scan chain $chain: $clock, [llength $stages] stages"
    incr chain
  }
}

if {[llength $segments] > 0} {
  error "[llength $segments] block chain segments found no chain"
}
