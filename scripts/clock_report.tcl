# Clock latency and skew of a level, against its budget
# Usage: make -f flow/level.mk LEVEL=L clock [CLOCK_DB=stage] [CLOCK_SPEF=file]
#   CLOCK_DB defaults to 4_cts; without CLOCK_SPEF the wires are estimated
#   from placement.
# The budget file (CLOCK_BUDGET_FILE) has a line a clock:
#   clock  latest_ps  spread_ps  partition_window_ps
# where the spread runs from the 5th to the 95th percentile of the registers,
# and a partition's registers (its clock pin plus its view's longest
# insertion delay) must lie within the window of the registers' median.
set input [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "4_cts"}].odb
set ::env(CORNERS) slow
source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  # Clock wires are estimated on M5, as the tree stage builds them.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Longest insertion delay of a partition's view, at its clock pin's edge
# A view written over input edges (flow/views.mk) gives it as a table over
# the clock pin's transition (index_1, ps), read here by linear
# interpolation between the two edges around the pin's slew, the end
# segments extended; an older view gives one value. A table whose index and
# values differ in length, or a view without the figure, stops the report.
proc view_insertion {master_name slew} {
  foreach lib $::env(MACRO_LIBS_SLOW) {
    if {[file tail $lib] ne "${master_name}_slow.lib"} {
      continue
    }
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\) \{([^\}]*)\}} $text -> table] ||
        ![regexp {values\("([^"]*)"\)} $table -> values]} {
      break
    }
    set values [lmap value [split $values ,] {string trim $value}]
    if {![regexp {index_1\("([^"]*)"\)} $table -> index]} {
      if {[llength $values] != 1} {
        error "insertion delay of $master_name: [llength $values] values and no index"
      }
      return [lindex $values 0]
    }
    set index [lmap edge [split $index ,] {string trim $edge}]
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
      error "insertion delay of $master_name: [llength $index] edges for [llength $values] values"
    }
    set i 0
    while {$i < [llength $index] - 2 && $slew > [lindex $index [expr {$i + 1}]]} {
      incr i
    }
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / double($x1 - $x0)}]
  }
  error "no insertion delay for $master_name in the slow views"
}

proc percentile {values share} {
  lindex $values [expr {min([llength $values] - 1, int([llength $values] * $share))}]
}

set budget [dict create]
set budget_text [expr {[info exists ::env(CLOCK_BUDGET)] ? $::env(CLOCK_BUDGET) : ""}]
if {$budget_text eq "" && [info exists ::env(CLOCK_BUDGET_FILE)]} {
  foreach line [split [read [open $::env(CLOCK_BUDGET_FILE)]] "\n"] {
    if {![regexp {^\s*(#|$)} $line]} {
      append budget_text " $line"
    }
  }
}
foreach {clock latest spread window} $budget_text {
  dict set budget $clock [list $latest $spread $window]
}

set failures 0
set latencies [::clock_arrival::latencies]
dict for {clock pins} $latencies {
  set registers {}
  set partitions {}
  set latest_pin ""
  set latest_latency -1
  dict for {pin corners} $pins {
    set latency [expr {[dict get $corners slow] * 1e12}]
    set inst [$block findInst [file dirname [get_full_name $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
      set slew [get_property [get_pins [get_full_name $pin]] slew_max]
      set insertion [view_insertion [[$inst getMaster] getName] $slew]
      lappend partitions [list [$inst getName] $latency [expr {$latency + $insertion}]]
    } else {
      lappend registers $latency
      if {$latency > $latest_latency} {
        set latest_latency $latency
        set latest_pin [get_full_name $pin]
      }
    }
  }
  set registers [lsort -real $registers]
  if {$registers eq {}} {
    puts "FAIL  clock $clock has no register"
    incr failures
    continue
  }
  set low [percentile $registers 0.05]
  set median [percentile $registers 0.5]
  set high [percentile $registers 0.95]
  set latest [lindex $registers end]
  puts [format "clock %s: %d registers, %.1f to %.1f ps, 5%% %.1f, median %.1f, 95%% %.1f, spread %.1f ps" \
    $clock [llength $registers] [lindex $registers 0] $latest $low $median $high [expr {$high - $low}]]
  foreach entry $partitions {
    lassign $entry name pin_latency register_latency
    puts [format "  partition %s: clock pin %.1f ps, registers by %.1f ps, %+.1f ps from the median" \
      $name $pin_latency $register_latency [expr {$register_latency - $median}]]
  }
  if {![dict exists $budget $clock]} {
    puts "FAIL  clock $clock has no budget"
    incr failures
    continue
  }
  lassign [dict get $budget $clock] latest_budget spread_budget window
  if {$latest > $latest_budget} {
    puts [format "FAIL  clock %s: latest register at %.1f ps (%s), budget %s ps" $clock $latest $latest_pin $latest_budget]
    incr failures
  }
  if {$high - $low > $spread_budget} {
    puts [format "FAIL  clock %s: 5%% to 95%% spread %.1f ps, budget %s ps" $clock [expr {$high - $low}] $spread_budget]
    incr failures
  }
  foreach entry $partitions {
    lassign $entry name pin_latency register_latency
    if {abs($register_latency - $median) > $window} {
      puts [format "FAIL  clock %s: partition %s's registers %+.1f ps from the median, window %s ps" \
        $clock $name [expr {$register_latency - $median}] $window]
      incr failures
    }
  }
}
foreach clock [dict keys $budget] {
  if {![dict exists $latencies $clock]} {
    puts "FAIL  clock $clock of the budget is not in the design"
    incr failures
  }
}
if {$failures} {
  puts "clock budget: $failures failures"
  exit 1
}
puts "clock budget: met"
