# Floorplan and scan targets, held against a level's placed database
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set level [$block getName]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc pass {message} {
  puts "ok    $message"
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# Specification's targets
# Starting utilization of each partition, the signal and supply layers, the
# share of the die height along the south edge that holds no pin, and for the
# top the strip and the keep-out.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
switch $level {
  pdcch_fe {
    set utilization 0.54
    set signal_layer M6
    set supply_layer M6
  }
  pdcch_scorer {
    set utilization 0.52
    set signal_layer M6
    set supply_layer M6
  }
  pdcch {
    set utilization ""
    set signal_layer M7
    set supply_layer M9
    set strip [expr {0.05 * $die_height}]
    set die_top [um [$die yMax]]
    set keepout [list [expr {0.6 * $die_width - 15}] [expr {$die_top - 30}] \
      [expr {0.6 * $die_width + 15}] $die_top]
  }
  default {
    error "no floorplan targets for $level"
  }
}

# Outline
# About twice as wide as tall, and within the die-area goal of the limits
if {$level eq "pdcch"} {
  set ratio [expr {$die_width / $die_height}]
  set area [expr {$die_width * $die_height}]
  if {$ratio < 1.8 || $ratio > 2.2} {
    fail [format "outline %.3f x %.3f um is %.3f to 1, outside 1.8 to 2.2" $die_width $die_height $ratio]
  } else {
    pass [format "outline %.3f x %.3f um, %.3f to 1" $die_width $die_height $ratio]
  }
  if {$area > 100000.0} {
    fail [format "die area %.0f um2 exceeds the goal of 100,000 um2" $area]
  } else {
    pass [format "die area %.0f um2" $area]
  }
}

# Flow settings
foreach {name value} [list MAX_ROUTING_LAYER $signal_layer PDN_TOP_LAYER $supply_layer] {
  if {$::env($name) ne $value} {
    fail "$name is $::env($name), the specification's layer is $value"
  } else {
    pass "$name is $value"
  }
}
if {$utilization ne ""} {
  if {abs($::env(CORE_UTILIZATION) - $utilization) > 1e-6} {
    fail "CORE_UTILIZATION is $::env(CORE_UTILIZATION), the specification's is $utilization"
  } else {
    pass "CORE_UTILIZATION is $utilization"
  }
}

# Utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$utilization ne ""} {
  set cell_property [odb::dbDoubleProperty_find $block floorplan_cell_area]
  set macro_property [odb::dbDoubleProperty_find $block floorplan_macro_area]
  if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
    fail "the database holds no starting area, so the starting utilization cannot be checked"
  } else {
    set start [expr {([$cell_property getValue] + [$macro_property getValue]) / $core_area}]
    if {abs($start - $utilization) > 0.005} {
      fail [format "starting utilization %.3f, target %.2f" $start $utilization]
    } else {
      pass [format "starting utilization %.3f" $start]
    }
  }
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "info  utilization of this database %.3f of %.1f um2, fill and decap aside" \
  [expr {$placed_area / $core_area}] $core_area]

# Threshold voltage mix
set slvt 0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || ![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    continue
  }
  incr logic_cells
  if {$vt eq "SL"} {
    incr slvt
  }
}
set slvt_share [expr {$logic_cells ? 100.0 * $slvt / $logic_cells : 0.0}]
if {$slvt_share > 32.0} {
  fail [format "SLVT cells are %.1f%% of %d, the specification's limit is 32%%" $slvt_share $logic_cells]
} else {
  pass [format "SLVT cells are %.1f%% of %d" $slvt_share $logic_cells]
}

# Pin sides
# The side of a pin is the die edge its shape touches.
proc expected_side {level name} {
  switch $level {
    pdcch_fe {
      if {[string match re_* $name] || [string match thru_in_* $name]} {
        return west
      }
      if {[string match thru_out_* $name]} {
        return east
      }
    }
    pdcch_scorer {
      if {[string match cand_* $name]} {
        return east
      }
    }
    pdcch {
      if {[regexp {^re[0-3]_} $name]} {
        return west
      }
      if {$name eq "slot_strobe" || [string match cand_* $name]} {
        return east
      }
    }
  }
  return north
}

set pin_layers {west {M4 M6} east {M4 M6} north {M3 M5}}
set pin_places [dict create]
set pin_faults 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {$bpins eq {}} {
    fail "$name has no pin shape"
    incr pin_faults
    continue
  }
  incr pin_count
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side south
  }
  dict set pin_places $name [list $side $layer $x $y]
  set expected [expected_side $level $name]
  if {$side ne $expected} {
    fail "$name is on the $side edge, expected $expected"
    incr pin_faults
  } elseif {$layer ni [dict get $pin_layers $side]} {
    fail "$name is on $layer, the $side edge takes [dict get $pin_layers $side]"
    incr pin_faults
  } elseif {$side in {west east} && $y < 0.05 * $die_height} {
    fail [format "%s at y = %.3f um lies in the southern 5%% of the %s edge" $name $y $side]
    incr pin_faults
  } elseif {$level eq "pdcch" && $side eq "north" && $x > [lindex $keepout 0] && $x < [lindex $keepout 2]} {
    fail [format "%s at x = %.3f um lies on the keep-out" $name $x]
    incr pin_faults
  }
}
if {$level eq "pdcch_fe"} {
  dict for {name place} $pin_places {
    if {![string match thru_out_* $name]} {
      continue
    }
    set twin [string map {thru_out_ thru_in_} $name]
    lassign $place -> layer -> y
    lassign [dict get $pin_places $twin] -> twin_layer -> twin_y
    if {$layer ne $twin_layer || abs($y - $twin_y) > 0.001} {
      fail [format "%s (%s, y = %.3f) is not level with %s (%s, y = %.3f)" $name $layer $y $twin $twin_layer $twin_y]
      incr pin_faults
    }
  }
}
if {$pin_faults == 0} {
  pass "$pin_count pins on their sides and layers, none in the southern 5% of the west and east edges"
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [$tech getManufacturingGrid]
set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "$name is not fixed in place"
    incr macro_faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
    incr macro_faults
  }
  set area [expr {$level eq "pdcch" ? $die : $core}]
  if {[$box xMin] < [$area xMin] || [$box yMin] < [$area yMin] || [$box xMax] > [$area xMax] || [$box yMax] > [$area yMax]} {
    fail "$name lies outside the [expr {$level eq "pdcch" ? "die" : "core"}]"
    incr macro_faults
  }
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] ni {R0 MY}} {
    fail "$name is in [$inst getOrient]; an SRAM is never rotated and stands in R0 or MY"
    incr macro_faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [string compare $name [$other getName]] < 0} {
      set width [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
      set height [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
      if {$width > 0 && $height > 0} {
        fail "$name overlaps [$other getName]"
        incr macro_faults
      }
    }
  }
}

# SRAM arrangement
proc sram_rows {macros} {
  lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros
}
set channel_tolerance [expr {round(0.06 * $dbu)}]
switch $level {
  pdcch_fe {
    set srams [sram_rows $macros]
    if {[llength $srams] != 4} {
      fail "pdcch_fe holds [llength $srams] SRAMs, the floorplan places 4"
      incr macro_faults
    } else {
      foreach {west east} $srams {
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set gap [expr {[$east_box xMin] - [$west_box xMax]}]
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
          fail "[$west getName] and [$east getName] are [$west getOrient] and [$east getOrient], a pair is MY and R0"
          incr macro_faults
        }
        if {abs($gap - round($::env(PIN_CHANNEL) * $dbu)) > $channel_tolerance || [$west_box yMin] != [$east_box yMin]} {
          fail [format "%s and %s do not face a %.2f um pin channel" [$west getName] [$east getName] $::env(PIN_CHANNEL)]
          incr macro_faults
        }
        foreach sram [list $west $east] {
          if {[$core yMax] - [[$sram getBBox] yMax] > round(($::env(MACRO_HALO) + 0.1) * $dbu)} {
            fail "[$sram getName] does not stand against the north edge"
            incr macro_faults
          }
        }
      }
    }
  }
  pdcch_scorer {
    if {[llength $macros] != 2} {
      fail "pdcch_scorer holds [llength $macros] SRAMs, the floorplan places 2"
      incr macro_faults
    }
    foreach sram $macros {
      if {[$sram getOrient] ne "MY" || [[$sram getBBox] xMin] - [$core xMin] > round(0.06 * $dbu)} {
        fail "[$sram getName] is not mirrored against the west edge of the core"
        incr macro_faults
      }
    }
  }
  pdcch {
    set partitions [dict create]
    foreach inst $macros {
      dict set partitions [$inst getName] $inst
    }
    foreach name {u_fe0 u_fe1 u_fe2 u_fe3 u_scorer} {
      if {![dict exists $partitions $name]} {
        fail "partition $name is missing"
        incr macro_faults
        continue
      }
      set inst [dict get $partitions $name]
      set box [$inst getBBox]
      if {[$inst getOrient] ne "R0"} {
        fail "$name is in [$inst getOrient], every partition stands in R0"
        incr macro_faults
      }
      if {[um [$box yMin]] < $strip - 0.001} {
        fail [format "%s reaches down to y = %.3f um, into the southern strip" $name [um [$box yMin]]]
        incr macro_faults
      }
      if {[$box xMin] % round(0.144 * $dbu) || [$box yMin] % round(0.192 * $dbu)} {
        fail "$name is not on the tracks of its pins (x on 0.144 um, y on 0.192 um)"
        incr macro_faults
      }
    }
    if {$macro_faults == 0} {
      set fe0 [[dict get $partitions u_fe0] getBBox]
      set fe1 [[dict get $partitions u_fe1] getBBox]
      set fe2 [[dict get $partitions u_fe2] getBBox]
      set fe3 [[dict get $partitions u_fe3] getBBox]
      set scorer [[dict get $partitions u_scorer] getBBox]
      if {[$fe0 yMin] != [$fe1 yMin] || [$fe2 yMin] != [$fe3 yMin] || [$fe0 xMin] != [$fe2 xMin] || [$fe1 xMin] != [$fe3 xMin] || [$fe0 yMin] <= [$fe2 yMin] || [$fe1 xMin] <= [$fe0 xMin]} {
        fail "the front ends do not form a 2 x 2 block with u_fe0 and u_fe1 above u_fe2 and u_fe3"
        incr macro_faults
      }
      if {[$die xMax] - [$scorer xMax] > round(12 * $dbu)} {
        fail "u_scorer does not stand against the east edge"
        incr macro_faults
      }
      foreach {name west east} [list u_fe0-u_fe1 $fe0 $fe1 u_fe2-u_fe3 $fe2 $fe3 u_fe1-u_scorer $fe1 $scorer u_fe3-u_scorer $fe3 $scorer] {
        set channel [um [expr {[$east xMin] - [$west xMax]}]]
        if {$channel > 12.0} {
          fail [format "channel %s is %.2f um wide, the specification's limit is 12 um" $name $channel]
          incr macro_faults
        }
      }
      foreach {name upper lower} [list u_fe0-u_fe2 $fe0 $fe2 u_fe1-u_fe3 $fe1 $fe3] {
        set channel [um [expr {[$upper yMin] - [$lower yMax]}]]
        if {$channel > 12.0} {
          fail [format "channel %s is %.2f um high, the specification's limit is 12 um" $name $channel]
          incr macro_faults
        }
      }
      set spine [um [expr {max([$fe0 yMax], [$scorer yMax])}]]
      lassign [dict get $pin_places slot_strobe] -> -> -> strobe_y
      if {$strobe_y < $spine} {
        fail [format "slot_strobe at y = %.3f um lies below the spine (from %.3f um)" $strobe_y $spine]
        incr macro_faults
      }
    }
  }
}
if {$macro_faults == 0} {
  pass "[llength $macros] macros fixed, on grid, apart and in their arrangement"
}

# Keep-out
if {$level eq "pdcch"} {
  lassign [lmap value $keepout {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set keepout_box [odb::Rect]
  $keepout_box init $x0 $y0 $x1 $y1
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      set placement_blocked 1
    }
  }
  if {!$placement_blocked} {
    fail "no placement blockage covers the keep-out"
  }
  foreach layer_name {M1 M2 M3 M4} {
    set routing_blocked 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
        set routing_blocked 1
      }
    }
    if {!$routing_blocked} {
      fail "no $layer_name routing blockage covers the keep-out"
    }
  }
  set intruders {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend intruders [$inst getName]
    }
  }
  if {$intruders ne {}} {
    fail "[llength $intruders] cells on the keep-out: [lrange $intruders 0 4]"
  } elseif {$placement_blocked} {
    pass "keep-out blocked for placement and on M1 to M4, and free of cells"
  }

  # Routed wires below M5 in the keep-out
  set m5_level [[$tech findLayer M5] getRoutingLevel]
  set crossing {}
  # Segments from the wire's decoded path, each between two points on one
  # layer; a via counts at its point on both of its layers.
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set previous {}
    set layer NULL
    set inside 0
    while {!$inside} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        set previous {}
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        set ends [expr {$previous eq {} ? [list $point $point] : [list $previous $point]}]
        lassign [lindex $ends 0] ax ay
        lassign [lindex $ends 1] bx by
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < $m5_level &&
            max($ax, $bx) > $x0 && min($ax, $bx) < $x1 && max($ay, $by) > $y0 && min($ay, $by) < $y1} {
          set inside 1
        }
        set previous $point
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set below [[$decoder getLayer] getRoutingLevel]
        if {$previous ne {}} {
          lassign $previous ax ay
          if {$ax > $x0 && $ax < $x1 && $ay > $y0 && $ay < $y1 && ($below == 0 || $below < $m5_level)} {
            set inside 1
          }
        }
        set layer [$decoder getLayer]
      }
    }
    if {$inside} {
      lappend crossing [$net getName]
    }
  }
  if {$crossing ne {}} {
    fail "[llength $crossing] nets routed below M5 in the keep-out: [lrange $crossing 0 4]"
  } else {
    pass "no wire below M5 in the keep-out"
  }
}

# Routing layers
set signal_level [[$tech findLayer $signal_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set layer_faults 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {![$box isVia] && [$layer getRoutingLevel] > $supply_level} {
          fail "supply net [$net getName] has a wire on [$layer getName]"
          incr layer_faults
          break
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_level} {
        fail "net [$net getName] is routed on [$layer getName]"
        incr layer_faults
        break
      }
    }
  }
}
if {$layer_faults == 0} {
  pass "signals no higher than $signal_layer, supplies no higher than $supply_layer"
}

# Scan flops and clock-gate test enables
# The nets that carry scan_en are the port's net and those that buffers
# repeat from it.
set scan_nets [dict create]
set frontier [list [[$block findBTerm scan_en] getNet]]
while {$frontier ne {}} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $scan_nets [$net getName]]} {
    continue
  }
  dict set scan_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
      lappend frontier [[$inst findITerm Y] getNet]
    }
  }
}
set plain {}
set scan_flops 0
set gates 0
set unhooked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
  if {[regexp {^(SDF|ICG)} $master]} {
    if {[string match SDF* $master]} {
      incr scan_flops
    } else {
      incr gates
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![dict exists $scan_nets [$net getName]]} {
      lappend unhooked [$inst getName]
    }
  }
  if {[[$inst getMaster] isBlock] && [$inst findITerm scan_en] ne "NULL"} {
    set net [[$inst findITerm scan_en] getNet]
    if {$net eq "NULL" || ![dict exists $scan_nets [$net getName]]} {
      lappend unhooked [$inst getName]
    }
  }
}
if {$plain ne {}} {
  fail "[llength $plain] flops or latches without scan: [lrange $plain 0 4]"
}
if {$unhooked ne {}} {
  fail "[llength $unhooked] scan flops, clock gates or partitions off scan_en: [lrange $unhooked 0 4]"
}
if {$plain eq {} && $unhooked eq {}} {
  pass "$scan_flops scan flops and $gates clock gates, every SE on scan_en"
}

# Scan chains
# Each chain is followed from scan_in through buffers and SI pins to its
# scan_out. A chain that enters a partition is the partition's own to check.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[$net getBTerms] ne {}} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        foreach pin {CLK A} {
          if {[$inst findITerm $pin] ne "NULL"} {
            set next [[$inst findITerm $pin] getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# The scan inputs and scan_out ports that a net reaches through buffers,
# inverters and delay cells
proc chain_loads {net} {
  set found {}
  set frontier [list $net]
  while {$frontier ne {}} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set async_inputs [expr {[info exists ::env(ASYNC_INPUTS)] ? $::env(ASYNC_INPUTS) : {}}]
set stitched [dict create]
set chain_faults 0
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set loads [chain_loads [$bterm getNet]]
  if {$loads eq {} && [[$bterm getNet] getITerms] ne {}} {
    continue
  }
  set clocks {}
  set last ""
  set length 0
  while {1} {
    if {[llength $loads] != 1} {
      fail "chain $index branches or breaks after $length flops ([llength $loads] scan loads)"
      incr chain_faults
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$index\]"} {
        fail "chain $index ends on $item"
        incr chain_faults
      }
      break
    }
    if {[dict exists $stitched [$item getName]]} {
      fail "chain $index meets [$item getName] a second time"
      incr chain_faults
      break
    }
    dict set stitched [$item getName] $index
    incr length
    set last $item
    lappend clocks [clock_source [$item findITerm CLK]]
    set loads [chain_loads [[$item findITerm QN] getNet]]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
    fail "chain $index is clocked by {$clocks}"
    incr chain_faults
  }
  if {$last ne ""} {
    foreach term [[[$last findITerm D] getNet] getBTerms] {
      if {[$term getName] in $async_inputs} {
        fail "chain $index ends on the synchronizer's first stage [$last getName]"
        incr chain_faults
      }
    }
  }
  puts [format "info  chain %2d: %5d flops on %s" $index $length [lindex $clocks 0]]
  incr chain_count
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]]} {
    incr loose
  }
}
if {$loose > 0} {
  fail "$loose scan flops on no chain"
} elseif {$chain_faults == 0} {
  pass "$chain_count chains stitch all $scan_flops scan flops, each on one clock"
}

if {$failures > 0} {
  puts "floorplan check of $level: $failures failed"
  exit 1
}
puts "floorplan check of $level: passed"
