# Pin tables of a top-level database, by edge, for the hand-off
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

proc um {value} {
  format "%.3f" [expr {double($value) / $::dbu}]
}

proc thousands {value} {
  regsub -all {(\d)(?=(\d{3})+$)} $value {\1,}
}

# Signal pins
# Every signal pin must have one placed shape that touches exactly one edge
# of the die. Anything else cannot go into a row, so the script stops.
set pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pin $name has [llength $bpins] placements, a table row needs one"
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
    error "pin $name is not placed"
  }
  set boxes [$bpin getBoxes]
  if {[llength $boxes] != 1} {
    error "pin $name has [llength $boxes] shapes, a table row needs one"
  }
  set box [lindex $boxes 0]
  if {[$box xMin] < $die_x0 || [$box yMin] < $die_y0 || [$box xMax] > $die_x1 || [$box yMax] > $die_y1} {
    error "pin $name reaches outside the die"
  }
  set edges {}
  if {[$box xMin] == $die_x0} {lappend edges west}
  if {[$box yMax] == $die_y1} {lappend edges north}
  if {[$box xMax] == $die_x1} {lappend edges east}
  if {[$box yMin] == $die_y0} {lappend edges south}
  if {[llength $edges] == 0} {
    error [format "pin %s lies on no edge, its shape spans (%s, %s) to (%s, %s)" $name \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  if {[llength $edges] > 1} {
    error "pin $name touches the [join $edges { and }] edges"
  }
  set edge [lindex $edges 0]
  if {$edge in {west east}} {
    set coord [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set coord [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set direction [dict get {INPUT in OUTPUT out INOUT inout FEEDTHRU feedthrough} [$bterm getIoType]]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend pins $base [list $bit $edge [[$box getTechLayer] getName] $coord $direction]
  } else {
    dict lappend pins $name [list "" $edge [[$box getTechLayer] getName] $coord $direction]
  }
}

# Rows
# A bus is one row. Its members must share an edge and a direction, its bits
# must run without a gap, and where it spans two layers they must alternate
# in the same cycle from its first bit, so that the row names each pin's
# layer. The bit range is written in the order of the edge.
set rows {}
dict for {base members} $pins {
  set members [lsort -integer -index 3 $members]
  set edges [lsort -unique [lmap member $members {lindex $member 1}]]
  if {[llength $edges] > 1} {
    error "bus $base has members on the [join $edges { and }] edges"
  }
  set directions [lsort -unique [lmap member $members {lindex $member 4}]]
  if {[llength $directions] > 1} {
    error "bus $base has members of directions [join $directions { and }]"
  }
  set coords [lmap member $members {lindex $member 3}]
  set first [lindex $members 0]
  set last [lindex $members end]

  if {[lindex $first 0] eq ""} {
    set label $base
    set layer [lindex $first 2]
  } else {
    set bits [lsort -integer [lmap member $members {lindex $member 0}]]
    set low [lindex $bits 0]
    set high [lindex $bits end]
    if {$high - $low + 1 != [llength $bits]} {
      error "bus $base has [llength $bits] members over bits $low to $high"
    }
    set by_bit [lsort -integer -index 0 $members]
    set cycle {}
    foreach member $by_bit {
      if {[lindex $member 2] in $cycle} {
        break
      }
      lappend cycle [lindex $member 2]
    }
    set index 0
    foreach member $by_bit {
      set expected [lindex $cycle [expr {$index % [llength $cycle]}]]
      if {[lindex $member 2] ne $expected} {
        error "bus $base has members on layers [join [lsort -unique [lmap item $members {lindex $item 2}]] { and }]\
          in no fixed order (bit [lindex $member 0] is on [lindex $member 2])"
      }
      incr index
    }
    if {[lindex $by_bit 0 3] < [lindex $by_bit end 3]} {
      set label "$base\[$low:$high\]"
      set turn 0
    } else {
      set label "$base\[$high:$low\]"
      set turn [expr {($high - $low) % [llength $cycle]}]
    }
    set layer [join [concat [lrange $cycle $turn end] [lrange $cycle 0 [expr {$turn - 1}]]] /]
  }

  set gaps {}
  foreach layer_name [lsort -unique [lmap member $members {lindex $member 2}]] {
    set layer_coords [lmap member [lsearch -all -inline -index 2 $members $layer_name] {lindex $member 3}]
    foreach previous [lrange $layer_coords 0 end-1] next [lrange $layer_coords 1 end] {
      lappend gaps [expr {$next - $previous}]
    }
  }
  if {$gaps eq {}} {
    set pitch ""
  } elseif {[tcl::mathfunc::max {*}$gaps] - [tcl::mathfunc::min {*}$gaps] <= 1} {
    set pitch [um [lindex $gaps 0]]
  } else {
    set pitch varies
  }
  lappend rows [list [lindex $edges 0] [lindex $coords 0] "``$label``" [lindex $directions 0] $layer \
    [llength $members] [um [lindex $coords 0]] [um [lindex $coords end]] $pitch]
}

# reStructuredText table from a header and rows of cells
proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [list $header {*}$rows] {
    lappend lines [string trimright [join [lmap width $widths cell $row {format "%-${width}s" $cell}] "  "]]
    if {$row eq $header} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return [join $lines "\n"]
}

# Floorplan
set floorplan {}
lappend floorplan [list "die" \
  "([um $die_x0], [um $die_y0]) to ([um $die_x1], [um $die_y1]), [um [$die dx]] x [um [$die dy]] um"]
lappend floorplan [list "die shape" [format "%.3f to 1, %s um2" [expr {double([$die dx]) / [$die dy]}] \
  [thousands [expr {round([$die dx] * double([$die dy]) / $dbu / $dbu)}]]]]

proc by_name {a b} {
  string compare [$a getName] [$b getName]
}
set partitions [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set inst
}]
foreach inst [lsort -command by_name $partitions] {
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  lappend floorplan [list "``[$inst getName]`` (``[[$inst getMaster] getName]``)" \
    "origin ([um $x], [um $y]), [$inst getOrient], [um [$box getDX]] x [um [$box getDY]] um"]
}

# The keep-out is the one placement blockage that reaches the north edge
# and neither corner. Its layers are the obstructions on the same box.
set keepouts {}
set strips {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] == $die_y1 && [$box xMin] > $die_x0 && [$box xMax] < $die_x1} {
    lappend keepouts $box
  }
  if {[$box yMin] == $die_y0 && [$box xMin] == $die_x0 && [$box xMax] == $die_x1} {
    lappend strips $box
  }
}
if {[llength $keepouts] != 1} {
  error "[llength $keepouts] placement blockages on the north edge, the keep-out must be one"
}
set keepout [lindex $keepouts 0]
set keepout_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == [$keepout xMin] && [$box yMin] == [$keepout yMin] &&
      [$box xMax] == [$keepout xMax] && [$box yMax] == [$keepout yMax]} {
    lappend keepout_layers [[$box getTechLayer] getName]
  }
}
set keepout_layers [lsort -dictionary $keepout_layers]
set centre [expr {([$keepout xMin] + [$keepout xMax]) / 2.0}]
lappend floorplan [list "keep-out" [format "(%s, %s) to (%s, %s), %s x %s um" \
  [um [$keepout xMin]] [um [$keepout yMin]] [um [$keepout xMax]] [um [$keepout yMax]] \
  [um [$keepout getDX]] [um [$keepout getDY]]]]
lappend floorplan [list "keep-out centre" [format "x = %s um, %.3f of the width" [um $centre] \
  [expr {($centre - $die_x0) / [$die dx]}]]]
if {$keepout_layers eq {}} {
  lappend floorplan [list "keep-out content" "placement blockage, no routing obstruction"]
} else {
  lappend floorplan [list "keep-out content" "placement blockage, routing obstructions on [join $keepout_layers {, }]"]
}

if {[llength $strips] > 1} {
  error "[llength $strips] placement blockages span the south edge, the strip must be one"
}
if {$strips eq {}} {
  lappend floorplan [list "southern strip" "none, the die starts at y = [um $die_y0] um"]
} else {
  set strip [lindex $strips 0]
  lappend floorplan [list "southern strip" [format "(%s, %s) to (%s, %s), %s um high, %.1f%% of the die, no cells" \
    [um [$strip xMin]] [um [$strip yMin]] [um [$strip xMax]] [um [$strip yMax]] [um [$strip getDY]] \
    [expr {100.0 * [$strip getDY] / [$die dy]}]]]
}

# Supply pins
foreach bterm [lsort -command by_name [$block getBTerms]] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes [dict create]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr shapes [[$box getTechLayer] getName]
    }
  }
  set counts [lmap layer_name [lsort -dictionary [dict keys $shapes]] {
    string cat "$layer_name " [dict get $shapes $layer_name]
  }]
  lappend floorplan [list "``[$bterm getName]`` pin shapes" [join $counts ", "]]
}

# Document
set title [expr {[info exists ::env(TITLE)] ? $::env(TITLE) : "Pins of [$block getName]"}]
set stage [file rootname [file tail $::env(INPUT_DB)]]
set text [list ".. Generated by scripts/pin_table.tcl from the $stage database of [$block getName], not to be edited." ""]
lappend text $title [string repeat = [string length $title]] ""
lappend text "The signal pins of ``[$block getName]`` are listed edge by edge, each bus in one" \
  "row. Coordinates are pin centres from the origin of the design, taken" \
  "along the edge: y on the west and east edges (south to north) and x on the" \
  "north and south edges (west to east). A bus's bit range is written in the" \
  "order of the edge. Where its bits alternate between two layers, the layer of" \
  "the first bit of the range is named first. The pitch is given where every" \
  "spacing between neighbouring pins of a row on one layer is the same." ""
set header {Pin Dir Layer Pins {First (um)} {Last (um)} {Pitch (um)}}
foreach edge {west north east south} {
  set edge_rows [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]]
  set heading "[string totitle $edge] edge"
  lappend text $heading [string repeat - [string length $heading]] ""
  if {$edge_rows eq {}} {
    lappend text "No signal pins." ""
    continue
  }
  set count 0
  foreach row $edge_rows {
    incr count [lindex $row 5]
  }
  lappend text "[thousands $count] signal pins in [llength $edge_rows] rows." ""
  lappend text [table $header [lmap row $edge_rows {lrange $row 2 end}]] ""
}
lappend text "Floorplan" [string repeat - 9] ""
lappend text [table {Item Value} $floorplan]

set file [open $::env(OUTPUT) w]
puts $file [join $text "\n"]
close $file
puts "pin table: [llength $rows] rows of [llength [dict keys $pins]] ports written to $::env(OUTPUT)"
