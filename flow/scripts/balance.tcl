# Leaf balancing after the clock tree

# Parasitics from global routing, after an edit of the placed netlist
# The clock tree's latencies at global routing came out up to 100 ps off the
# placement estimate (run fe-10), so balancing and repair read routed wires.
# Where INCREMENTAL_GLOBAL_ROUTE is 0 the edits are legalized and read with
# placement parasitics instead: at the top, with its routing still
# congested, one incremental route ran for more than 20 minutes (run top-15).
proc estimate_stage_parasitics {} {
  if {[info exists ::env(INCREMENTAL_GLOBAL_ROUTE)] && !$::env(INCREMENTAL_GLOBAL_ROUTE)} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
}

proc refresh_parasitics {} {
  if {[info exists ::env(INCREMENTAL_GLOBAL_ROUTE)] && !$::env(INCREMENTAL_GLOBAL_ROUTE)} {
    detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
    estimate_parasitics -placement
    return
  }
  global_route -start_incremental
  detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
  if {[info exists ::refresh_allow_congestion] && $::refresh_allow_congestion} {
    global_route -end_incremental -allow_congestion
  } else {
    global_route -end_incremental
  }
  estimate_parasitics -global_routing
}

# Dummy load of the tree builder: a cell whose output drives nothing
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# Mean and latest latency at the slow corner of each leaf net that clocks
# only registers and SRAMs, in ps, and every register's latency
# Dummy loads do not count against a leaf: in run fe-13 one of them kept a
# leaf of 16 registers out of balancing, 97 ps before its neighbours.
proc leaf_latencies {} {
  set leaves [dict create]
  set sinks {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set latency [expr {[dict get $corners slow] * 1e12}]
      lappend sinks $latency
      dict lappend leaves [get_full_name [$pin net]] $latency
    }
  }
  set means [dict create]
  set latest [dict create]
  dict for {net values} $leaves {
    set only_sinks 1
    foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ![regexp {^(SDF|DFF|fakeram)} $master] && ![dummy_load [$iterm getInst]]} {
        set only_sinks 0
      }
    }
    if {$only_sinks} {
      dict set means $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set latest $net [tcl::mathfunc::max {*}$values]
    }
  }
  return [list $means [lsort -real $sinks] $latest]
}

proc latency_spread {label} {
  lassign [leaf_latencies] means sinks leaf_latest
  set count [llength $sinks]
  puts [format "%s: %d registers, latency %.1f to %.1f ps, 5%% at %.1f, median %.1f, 95%% at %.1f" \
    $label $count [lindex $sinks 0] [lindex $sinks end] [lindex $sinks [expr {$count / 20}]] \
    [lindex $sinks [expr {$count / 2}]] [lindex $sinks [expr {$count * 19 / 20}]]]
}

# Clock gate above a net, through buffers, or an empty string
proc gate_above {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Each round delays by one buffer every clock gate whose registers are all
# early, in front of its clock pin, so that its enable gains the time too,
# and then every leaf net that is still early and lies under no such gate, in
# front of its loads at their centre. A leaf whose latest register is already
# past the target is left alone, since a buffer would only widen the late tail
# (fe-14's first tree ended at 567 ps against 500 without that rule). Rounds
# end when no leaf lies more than tolerance ps before the target. The target
# is fixed before the first round, so that the buffers do not chase it.
proc balance_leaves {buffer percentile tolerance rounds} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  latency_spread "Before balancing"
  lassign [leaf_latencies] means sinks leaf_latest
  set target [lindex $sinks [expr {int([llength $sinks] * $percentile / 100.0)}]]

  # Leaves of input-port registers
  # The input ports' minimum delay is 0 from the mean clock arrival, so a
  # register that captures such a port directly loses hold for every ps that
  # its clock comes after the mean. In run fe-13 the RE inputs' registers sat
  # 22 ps after the mean at SS, 31 ps of it from a balancing buffer, and
  # missed hold by 19 ps. Left at the builder's latency they sat 44 ps before
  # it (fe-17's first tree), which cost their setup. The leaves and gates
  # above the registers that capture the ports named in
  # CTS_BALANCE_EARLY_PORTS therefore aim CTS_BALANCE_EARLY_PS before the
  # common target.
  set early_nets [dict create]
  set early_target $target
  if {[info exists ::env(CTS_BALANCE_EARLY_PORTS)]} {
    set early_target [expr {$target - $::env(CTS_BALANCE_EARLY_PS)}]
    set inputs [lsearch -all -inline -not -exact [lmap port [get_ports $::env(CTS_BALANCE_EARLY_PORTS)] {
      expr {[get_property $port direction] eq "input" ? $port : ""}
    }] ""]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      if {[$pin instance] eq "NULL" || [$pin instance] eq ""} {
        continue
      }
      set clock_pin [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        dict set early_nets [[$clock_pin getNet] getName] 1
      }
    }
    puts [format "Leaves of input-port registers: %d, aimed at %.1f ps" [dict size $early_nets] $early_target]
  }
  set gated 0
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set latest [dict create]
    set gate_of [dict create]
    set early_gates {}
    dict for {net mean} $means {
      set gate [gate_above [$block findNet $net]]
      dict set gate_of $net $gate
      if {$gate ne ""} {
        set name [$gate getName]
        dict set latest $name [expr {[dict exists $latest $name] ? max([dict get $latest $name], $mean) : $mean}]
        if {[dict exists $early_nets $net]} {
          lappend early_gates $name
        }
      }
    }
    set delayed {}
    dict for {name late} $latest {
      set aim [expr {$name in $early_gates ? $early_target : $target}]
      if {$aim - $late >= $tolerance} {
        set pin [get_pins $name/CLK]
        insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name clkgate_${round}_${gated} \
          -net_name clkgate_${round}_${gated}
        lappend delayed $name
        incr gated
      }
    }
    set early 0
    dict for {net mean} $means {
      set gate [dict get $gate_of $net]
      set aim [expr {[dict exists $early_nets $net] ? $early_target : $target}]
      if {$aim - $mean < $tolerance || [dict get $leaf_latest $net] >= $aim ||
          ($gate ne "" && [$gate getName] in $delayed)} {
        continue
      }
      incr early
      set db_net [$block findNet $net]
      set x 0
      set y 0
      set count 0
      foreach iterm [$db_net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found load_x load_y
          incr x $load_x
          incr y $load_y
          incr count
        }
      }
      set location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]]
      insert_buffer -net [get_nets $net] -buffer_cell $buffer -location $location \
        -buffer_name clkbal_${round}_${added} -net_name clkbal_${round}_${added}
      incr added
    }
    refresh_parasitics
    puts [format "Balancing round %d: target %.1f ps, %d gates and %d leaves delayed, %d and %d buffers so far" \
      $round $target [llength $delayed] $early $gated $added]
    if {$early == 0 && $delayed eq {}} {
      break
    }
    lassign [leaf_latencies] means sinks leaf_latest
  }
  latency_spread "After balancing"
}

# Leaf splitting
# The tree builder leaves some leaf nets of small gated clocks spread over
# up to 100 um (run fe-10), and their registers then see 295 ps of clock
# slew at the typical corner against sign-off's 60. The register clock pins
# of such a net are split in halves across their longer side until each
# group spans at most half the span, and each group gets a buffer at its
# centre. Clock gates' clock pins are left alone, since sign-off judges the
# registers' and the gate's output restores the slew.
proc clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]}
}

proc sink_span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc sink_groups {points limit} {
  lassign [sink_span $points] width height
  if {[llength $points] < 2 || $width + $height <= $limit} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [sink_groups [lrange $sorted $half end] $limit]
}

proc split_wide_leaves {buffer span} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set limit [expr {round($span * $dbu)}]
  set wide {}
  foreach net [$block getNets] {
    set points {}
    set driver {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isOutputSignal]} {
        set driver [list $iterm $x $y]
      } elseif {[clock_sink $iterm]} {
        lappend points [list $iterm $x $y]
      }
    }
    if {[llength $points] < 2 || $driver eq {}} {
      continue
    }
    lassign [sink_span [concat $points [list $driver]]] width height
    if {$width + $height > $limit} {
      lappend wide $points
    }
  }
  set added 0
  foreach points $wide {
    foreach group [sink_groups $points [expr {$limit / 2}]] {
      set pins [lmap point $group {
        set iterm [lindex $point 0]
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
      insert_buffer -buffer_cell $buffer -load_pins $pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clksplit_$added -net_name clksplit_$added
      incr added
    }
  }
  puts [format "Leaf splitting: %d clock nets wider than %.0f um, %d buffers" [llength $wide] $span $added]
}

# Clock pins over the slew limit
# A leaf whose wire runs round an SRAM gives its far registers a slow edge
# (129 ps at the typical corner in run fe-13, against sign-off's 60). The
# registers of one leaf that are over the limit at the slow corner get a
# buffer of their own at their centre. A hardened partition's clock pin gets
# its buffer straight above the pin at the top edge of the highest
# partition, in the spine, as its branch buffer stands: a lower front end's
# pin lies in a channel without rows, and top-40's buffer for u_fe3 was
# legalized 26 um west of it, so that its input wire ran round u_fe1 and its
# registers came 46.2 ps after the median against a window of 20 ps, where
# u_fe2's, legalized into the spine, ran straight down and stayed inside.
proc split_slow_clock_pins {buffer limit {prefix clkslew}} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set block [ord::get_db_block]
  set spine_y 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
      set spine_y [expr {max($spine_y, [[$inst getBBox] yMax])}]
    }
  }
  set slow_pins [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      dict lappend slow_pins [[$iterm getNet] getName] $iterm
    }
  }
  set added 0
  set pin_count 0
  dict for {net iterms} $slow_pins {
    set x 0
    set y 0
    set pins {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set count [llength $iterms]
    incr pin_count $count
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {$count == 1 && [$master isBlock] && ![string match fakeram* [$master getName]]} {
      set y [expr {max($y, $spine_y)}]
    }
    insert_buffer -buffer_cell $buffer -load_pins $pins \
      -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] \
      -buffer_name ${prefix}_$added -net_name ${prefix}_$added
    incr added
  }
  puts "Clock pins over $limit ps: $pin_count on [dict size $slow_pins] nets, $added buffers"
}
