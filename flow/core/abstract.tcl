# ---------------------------------------------------------------------------
# abstract.tcl    Layout facts for the core's abstract
# ---------------------------------------------------------------------------
# The abstract itself is composed by flow/core/abstract.py from what this
# session writes: the writer's own abstract without bloat, which gives the
# pins and the true extent of every shape, and the outline, keep-out,
# signal pins, spacings and supply straps read from the database.

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
write_abstract_lef $::env(PLAIN_LEF)

set facts [open $::env(FACTS) w]
puts $facts "units [$tech getDbUnitsPerMicron]"

# Outline
set die [$block getDieArea]
puts $facts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Routing layers, their level, spacing and least width
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $facts "layer [$layer getName] [$layer getRoutingLevel] [$layer getSpacing] [$layer getWidth]"
  }
}

# Keep-out: the layer blockages below the supply layers
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < 8} {
    puts $facts "keepout [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# Signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $facts "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# Supply straps on the two top layers
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] >= 8} {
        puts $facts "strap [$net getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $facts
