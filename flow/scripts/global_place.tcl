# Global placement, timing- and routability-driven
set input 3_1_scan.odb
source $::env(FLOW_DIR)/scripts/load.tcl
utl::teeStringBegin
read_sdc $::env(FUNC_SDC)
set sdc_messages [utl::teeStringEnd]

# Landing checks
# The flow stops here on a constraint that matches nothing, a supply pin
# without a net, a macro that is not fixed in place and, once the chains are
# stitched, an unconstrained endpoint.
set unmatched [regexp -all -line {STA-0(349|36[0-9]|47[0-9])} $sdc_messages]
if {$unmatched > 0} {
  error "$unmatched constraints in $::env(FUNC_SDC) match nothing"
}
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] is not fixed"
  }
}
if {$floating ne {}} {
  error "[llength $floating] supply pins without a net: [lrange $floating 0 9]"
}

# Feed-through repeaters, fixed before the rest is placed
if {[info exists ::env(FEED_THROUGH)]} {
  source $::env(FLOW_DIR)/scripts/feedthrough.tcl
  place_feedthrough $::env(FEED_THROUGH) $::env(FEED_THROUGH_COLUMNS) $::env(FEED_THROUGH_BUFFER)
}

# Placement
global_routing_layers 0.25
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# Rows kept for the tree's, repair's and tie cells
# A floorplan may keep global placement out of such rows with blockages that
# it lists in the block's property released_blockages. They go now, and one
# that is not found stops the flow.
set listed [odb::dbStringProperty_find $block released_blockages]
if {$listed ne "NULL"} {
  foreach box [split [$listed getValue] ";"] {
    set found 0
    foreach blockage [$block getBlockages] {
      set bbox [$blockage getBBox]
      if {[list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] eq $box} {
        odb::dbBlockage_destroy $blockage
        set found 1
        break
      }
    }
    if {!$found} {
      error "released blockage $box not found"
    }
    puts "Released blockage $box"
  }
}

# Tie cells beside the tie strips
# A tie cell whose only load is a partition pin on a strip's edge goes next
# to that pin, and detailed placement puts it in the strip's nearest row.
set strips [odb::dbStringProperty_find $block tie_strips]
if {$strips ne "NULL"} {
  set reach [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load getInst] eq $inst ? [continue] : $load}}]
      }
    }
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      continue
    }
    lassign [[lindex $loads 0] getAvgXY] found pin_x pin_y
    foreach strip [split [$strips getValue] ";"] {
      lassign $strip strip_x0 strip_y0 strip_x1 strip_y1
      if {abs($pin_x - $strip_x1) < $reach && $pin_y >= $strip_y0 && $pin_y <= $strip_y1} {
        $inst setLocation [expr {$strip_x1 - $reach - [$master getWidth]}] [expr {$pin_y - [$master getHeight] / 2}]
        incr moved
        break
      }
    }
  }
  puts "Tie cells moved beside their partition pins: $moved"

}

# Registers beside their partition pins
# Where PARTITION_PIN_REGISTERS names partition inputs, a register whose
# output reaches one such pin alone, directly or through a chain of
# inverters and buffers (timing-driven placement adds some), goes beside
# that pin with the chain, and detailed placement legalizes them. The
# partitions' reset copies are registered for their own partition, yet
# global placement left the
# scorer's at x = 87 um in run top-47, some 300 um from its pin, and the
# path missed setup by 80 ps behind the view's 275 ps of reset setup.
# Before the chains are stitched, each scan flop's output feeds its own scan
# input, which does not count.
proc partition_input {net depth} {
  set loads {}
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $drivers [$iterm getInst]] < 0} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [$net getBTerms] ne {}} {
    return ""
  }
  set load [lindex $loads 0]
  set master [[$load getInst] getMaster]
  if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    return [list $load]
  }
  if {$depth > 0 && [regexp {^(INV|BUF)} [$master getName]]} {
    foreach iterm [[$load getInst] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set found [partition_input [$iterm getNet] [expr {$depth - 1}]]
        return [expr {$found eq "" ? "" : [concat [list $load] $found]}]
      }
    }
  }
  return ""
}
set moved {}
set reach [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
set pin_names [expr {[info exists ::env(PARTITION_PIN_REGISTERS)] ? $::env(PARTITION_PIN_REGISTERS) : {}}]
foreach inst [expr {$pin_names eq {} ? {} : [$block getInsts]}] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set chain ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set chain [partition_input [$iterm getNet] 8]
    }
  }
  if {$chain eq "" || [[[lindex $chain end] getMTerm] getName] ni $pin_names} {
    continue
  }
  set pin [lindex $chain end]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [[$pin getInst] getBBox]
  set sides [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}] \
    [expr {$pin_y - [$box yMin]}] [expr {[$box yMax] - $pin_y}]]
  set side [lsearch -exact $sides [tcl::mathfunc::min {*}$sides]]
  set x [lindex [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}] $pin_x $pin_x] $side]
  set y [lindex [list $pin_y $pin_y [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]] $side]
  foreach cell [concat [list $inst] [lmap iterm [lrange $chain 0 end-1] {$iterm getInst}]] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  lappend moved "[$inst getName] to [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}
if {$pin_names ne {}} {
  puts "Registers moved beside their partition pins: [llength $moved]"
  foreach entry $moved {
    puts "  $entry"
  }
}

# Scan chains, and the constraint check that needs their ports driven
source $::env(FLOW_DIR)/scripts/stitch.tcl
check_setup -verbose -unconstrained_endpoints > $out/reports/unconstrained.rpt

# A synchronizer's first stage takes an asynchronous input with no clock, so
# STA lists its D pin here, though the constraints bound that wire with
# set_max_delay. Such a pin passes when its D net holds one of ASYNC_INPUTS
# and the path from it meets the bound.
set async_inputs [expr {[info exists ::env(ASYNC_INPUTS)] ? $::env(ASYNC_INPUTS) : {}}]
set unconstrained {}
set report [open $out/reports/unconstrained.rpt]
foreach line [split [read $report] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are *" $line]} {
    continue
  }
  set bounded 0
  if {[regexp {^(.*)/D$} $line -> flop] && [set inst [$block findInst $flop]] ne "NULL"} {
    foreach bterm [[[$inst findITerm D] getNet] getBTerms] {
      if {[$bterm getName] in $async_inputs} {
        set path [find_timing_paths -from [get_ports [$bterm getName]] -to [get_pins $line] -path_delay max]
        set bounded [expr {$path ne "" && [get_property $path slack] ne "INF"}]
      }
    }
  }
  if {$bounded} {
    puts "Asynchronous input to $line is bounded by set_max_delay"
  } else {
    lappend unconstrained $line
  }
}
close $report
if {$unconstrained ne {}} {
  error "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}

write_stage 3_2_global
