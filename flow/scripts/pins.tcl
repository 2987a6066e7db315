# Pin placement from the level's pin order
set input 2_4_pdn.odb
source $::env(FLOW_DIR)/scripts/load.tcl

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set pin_depth [expr {round(0.192 * $dbu)}]

# Usable tracks of a layer along an edge, between two fractions of it
# A track is dropped where a macro stands against the edge or where a supply
# wire of the same layer would block the way in from the pin.
proc edge_tracks {side layer_name from to} {
  global block tech dbu die_box
  lassign $die_box x0 y0 x1 y1
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {$side eq "north" || $side eq "south"}]
  if {$vertical} {
    set coords [$grid getGridX]
    set low [expr {$x0 + $from * ($x1 - $x0)}]
    set high [expr {$x0 + $to * ($x1 - $x0)}]
  } else {
    set coords [$grid getGridY]
    set low [expr {$y0 + $from * ($y1 - $y0)}]
    set high [expr {$y0 + $to * ($y1 - $y0)}]
  }
  set reach [expr {round(3.0 * $dbu)}]
  set keep [expr {round(0.2 * $dbu)}]

  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set near [switch $side {
      north {expr {$y1 - [$box yMax] < $reach}}
      south {expr {[$box yMin] - $y0 < $reach}}
      west {expr {[$box xMin] - $x0 < $reach}}
      east {expr {$x1 - [$box xMax] < $reach}}
    }]
    if {$near} {
      if {$vertical} {
        lappend blocked [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
      } else {
        lappend blocked [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}]]
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$vertical} {
          lappend blocked [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}]]
        }
      }
    }
  }

  set tracks {}
  foreach coord $coords {
    if {$coord < $low || $coord > $high} {
      continue
    }
    set free 1
    foreach span $blocked {
      if {$coord >= [lindex $span 0] && $coord <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $coord
    }
  }
  return $tracks
}

# Ports of one entry of the pin order
# An entry is a port name, a bus name (every bit, lowest first) or a bus
# slice such as rd_data[0:95].
proc entry_ports {entry} {
  global block
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> base low high]} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend names "$base\[$bit\]"
    }
  } elseif {[$block findBTerm $entry] ne "NULL"} {
    set names [list $entry]
  } else {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set bracket [string first "\[" $name]
      if {$bracket > 0 && [string range $name 0 [expr {$bracket - 1}]] eq $entry} {
        lappend bits [string range $name [expr {$bracket + 1}] end-1]
      }
    }
    set names [lmap bit [lsort -integer $bits] {string cat $entry "\[$bit\]"}]
  }
  set ports {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin order names $name, which $::env(DESIGN_NAME) does not have"
    }
    lappend ports $bterm
  }
  if {$ports eq {}} {
    error "pin order entry $entry matches no port"
  }
  return $ports
}

proc place_on_edge {bterm side layer_name coord} {
  global dbu die_box pin_depth tech
  lassign $die_box x0 y0 x1 y1
  set width [[$tech findLayer $layer_name] getWidth]
  switch $side {
    north {set location [list $coord $y1]; set size [list $width $pin_depth]}
    south {set location [list $coord $y0]; set size [list $width $pin_depth]}
    west {set location [list $x0 $coord]; set size [list $pin_depth $width]}
    east {set location [list $x1 $coord]; set size [list $pin_depth $width]}
  }
  place_pin -pin_name [$bterm getName] -layer $layer_name -force_to_die_boundary -placed_status \
    -location [lmap value $location {expr {double($value) / $dbu}}] \
    -pin_size [lmap value $size {expr {double($value) / $dbu}}]
}

# Pin order
# Each line is "side from to layers : entries", from and to as fractions of
# the edge (south to north, west to east). "twin PREFIX PREFIX side" puts every
# port of the second prefix level with its namesake of the first, and
# "align INSTANCE PREFIX PREFIX side" every port of the second prefix level
# with the instance's pin of the first.
set used [dict create]
set placed [dict create]
set order [open $::env(PIN_ORDER)]
while {[gets $order line] >= 0} {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[lindex $line 0] eq "align"} {
    lassign $line -> inst_name pin_prefix port_prefix side
    set inst [$block findInst $inst_name]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string first $port_prefix $name] != 0} {
        continue
      }
      set pin_name $pin_prefix[string range $name [string length $port_prefix] end]
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "$name has no pin $pin_name on $inst_name to line up with"
      }
      set mpin [lindex [[$iterm getMTerm] getMPins] 0]
      set shape [lindex [$mpin getGeometry] 0]
      set layer_name [[$shape getTechLayer] getName]
      set box [$iterm getBBox]
      if {$side in {west east}} {
        set coord [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set coord [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      place_on_edge $bterm $side $layer_name $coord
      dict set used "$side $layer_name $coord" 1
      dict set placed $name [list $layer_name $coord]
    }
    continue
  }
  if {[lindex $line 0] eq "twin"} {
    lassign $line -> source_prefix target_prefix side
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string first $target_prefix $name] != 0} {
        continue
      }
      set twin [string replace $name 0 [expr {[string length $target_prefix] - 1}] $source_prefix]
      if {![dict exists $placed $twin]} {
        error "$name has no placed twin $twin"
      }
      lassign [dict get $placed $twin] layer_name coord
      place_on_edge $bterm $side $layer_name $coord
      dict set placed $name [list $layer_name $coord]
    }
    continue
  }
  set colon [lsearch $line :]
  lassign [lrange $line 0 2] side from to
  set layers [lrange $line 3 [expr {$colon - 1}]]
  set ports {}
  foreach entry [lrange $line [expr {$colon + 1}] end] {
    lappend ports {*}[entry_ports $entry]
  }

  # Spread the ports evenly over the free tracks, layers taken in turn
  set count [llength $ports]
  set layer_count [llength $layers]
  foreach layer_name $layers {
    set free {}
    foreach coord [edge_tracks $side $layer_name $from $to] {
      if {![dict exists $used "$side $layer_name $coord"]} {
        lappend free $coord
      }
    }
    set share [expr {($count + $layer_count - 1 - [lsearch $layers $layer_name]) / $layer_count}]
    if {[llength $free] < $share} {
      error "$side edge from $from to $to has [llength $free] free $layer_name tracks for $share pins"
    }
    dict set free_tracks $layer_name $free
    dict set shares $layer_name $share
  }
  set index 0
  foreach bterm $ports {
    set layer_name [lindex $layers [expr {$index % $layer_count}]]
    set rank [expr {$index / $layer_count}]
    set free [dict get $free_tracks $layer_name]
    set slot [expr {int(($rank + 0.5) * [llength $free] / [dict get $shares $layer_name])}]
    set coord [lindex $free $slot]
    place_on_edge $bterm $side $layer_name $coord
    dict set used "$side $layer_name $coord" 1
    dict set placed [$bterm getName] [list $layer_name $coord]
    incr index
  }
}
close $order

# Every port placed
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {$missing ne {}} {
  error "pin order leaves [llength $missing] ports out: [lrange $missing 0 9]"
}

write_stage 2_floorplan
