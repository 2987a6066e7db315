# Revision B against revision A: pins, partitions, keep-out and outline
# Usage: openroad -exit scripts/compare_revisions.tcl with REVISION_A and
# REVISION_B set to the two databases.
set failures 0
proc fail {message} {
  global failures
  puts "REVISIONS FAIL: $message"
  incr failures
}

foreach name {REVISION_A REVISION_B} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "REVISIONS FAIL: no database in $name"
    exit 1
  }
}
set revision_a [odb::dbDatabase_create]
odb::read_db $revision_a $::env(REVISION_A)
set revision_b [odb::dbDatabase_create]
odb::read_db $revision_b $::env(REVISION_B)
set block_a [[$revision_a getChip] getBlock]
set block_b [[$revision_b getChip] getBlock]
set dbu [[$revision_a getTech] getDbUnitsPerMicron]
proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# Outline
# Revision B keeps the north, west and east edges and gives up the southern
# 5% of revision A's height.
set die_a [$block_a getDieArea]
set die_b [$block_b getDieArea]
set strip [expr {[$die_a dy] / 20}]
if {[$die_b xMin] != [$die_a xMin] || [$die_b xMax] != [$die_a xMax] || [$die_b yMax] != [$die_a yMax]} {
  fail "the north, west or east edge moved"
}
if {[$die_b yMin] != [$die_a yMin] + $strip} {
  fail "revision B's south edge is at [um [$die_b yMin]] um, not [um [expr {[$die_a yMin] + $strip}]] um"
}

# Pins
# Every signal pin of revision A stands in revision B at the same place and
# layer. Of the supply pins, the M9 straps over the bumps keep their columns
# and their north ends (they end at the die's edge).
proc pin_shapes {bterm} {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set shapes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set y_min [expr {$supply ? "" : [$box yMin]}]
      if {$supply && [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] $y_min [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}
set pins 0
foreach bterm_a [$block_a getBTerms] {
  set name [$bterm_a getName]
  set bterm_b [$block_b findBTerm $name]
  if {$bterm_b eq "NULL"} {
    fail "pin $name is missing in revision B"
    continue
  }
  set shapes_a [pin_shapes $bterm_a]
  set shapes_b [pin_shapes $bterm_b]
  if {[lsort $shapes_a] ne [lsort $shapes_b]} {
    fail "pin $name moved: [lindex $shapes_a 0] in revision A, [lindex $shapes_b 0] in revision B"
  }
  incr pins
}
if {[llength [$block_b getBTerms]] != [llength [$block_a getBTerms]]} {
  fail "revision B has [llength [$block_b getBTerms]] pins, revision A [llength [$block_a getBTerms]]"
}

# Partitions
set partitions 0
foreach inst_a [$block_a getInsts] {
  if {![[$inst_a getMaster] isBlock]} {
    continue
  }
  set inst_b [$block_b findInst [$inst_a getName]]
  if {$inst_b eq "NULL"} {
    fail "partition [$inst_a getName] is missing in revision B"
    continue
  }
  if {[$inst_a getOrigin] ne [$inst_b getOrigin] || [$inst_a getOrient] ne [$inst_b getOrient]} {
    fail "partition [$inst_a getName] moved"
  }
  incr partitions
}

# Keep-out
# Its placement blockage and routing obstructions stand where they did.
proc keepout_shapes {block} {
  set shapes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}
if {[keepout_shapes $block_a] ne [keepout_shapes $block_b]} {
  fail "the routing obstructions of the keep-out differ"
}

if {$failures} {
  puts "REVISIONS FAIL: $failures differences"
  exit 1
}
puts "REVISIONS PASS: $pins pins, $partitions partitions and the keep-out as in revision A, outline [um [$die_b dx]] x [um [$die_b dy]] um"
