# ---------------------------------------------------------------------------
# scan_swap.tcl    Swap flip-flops for muxed-D scan flip-flops
# ---------------------------------------------------------------------------
# DFFHQNxN becomes SDFHxN of the same threshold flavour. The masters differ
# in pin count, which swapMaster refuses, so each flip-flop is made anew under
# its own name with its clock, data and output nets. Scan inputs stay open
# until scan_stitch.tcl orders the chains by location.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Every register must now be a scan flip-flop
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "not a scan flip-flop: [$inst getName] ([$master getName])"
    incr plain
  }
}
puts "scan swap: $swapped flip-flops, $plain other registers"
if {$plain > 0} {
  error "registers without a scan twin"
}
