# Clock tree, then setup and hold repair on the built tree
set input 3_place.odb
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/padding.tcl
source $::env(FLOW_DIR)/scripts/report.tcl
read_sdc $::env(FUNC_SDC)

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. They join the register tree after it is built, on
# a leaf of the same clock net, gated or not, that they were on.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

# Partition clock pins off the tree
# In top-17 the builder reached the partitions' clock pins through the clock
# gates' macro tree at 448 to 645 ps and padded every register to their
# insertion delay, so that the registers sat near 980 ps. Where
# CTS_PARTITION_BRANCH is set, the partitions leave the builder's tree and
# get a branch of their own from the clock port, and the register tree is
# then delayed at its root to meet the partitions' registers.
set partition_clocks {}
if {[info exists ::env(CTS_PARTITION_BRANCH)]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      set pin [$inst findITerm clk]
      lappend partition_clocks [list $pin [$pin getNet]]
      $pin disconnect
    }
  }
}

# Clock gates split
# Synthesis gives each enable one gate, however many registers it has. At the
# top a gate of 300 registers drove a subtree of its own, 470 ps deep, and
# the tree builder padded every free branch to match (run top-16). Where
# CTS_GATE_GROUP is set, the registers of a larger gate are split into
# groups of at most that many by location, and each group gets a copy of the
# gate with the same clock, enable and test enable. A group wider or taller
# than CTS_LEAF_SPAN is split too: revb-16's latest registers, at 776.5 ps,
# were nine behind one copy whose leaf spread over 94 x 36 um.
proc register_groups {points limit span} {
  if {[llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $limit && max($width, $height) <= $span} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [register_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [register_groups [lrange $sorted $half end] $limit $span]
}

if {[info exists ::env(CTS_GATE_GROUP)]} {
  set gate_span [expr {$::env(CTS_LEAF_SPAN) * $dbu}]
  set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
    list [[$inst getMaster] getName] $inst}] {ICG*}]
  set copies 0
  foreach entry $gates {
    set gate [lindex $entry 1]
    set points {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
      }
    }
    set groups [register_groups $points $::env(CTS_GATE_GROUP) $gate_span]
    foreach group [lrange $groups 1 end] {
      set name [$gate getName]_split$copies
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block $name]
      [$copy findITerm GCLK] connect $net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation {*}[$gate getLocation]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  puts "Clock gates split: [llength $gates] gates, $copies copies of at most $::env(CTS_GATE_GROUP) registers"
}

# Clock gates beside their registers
# Placement leaves a clock gate near its enable logic. At the top that was up
# to 200 um from the registers it gates, and the gate drove that wire itself
# to the root buffer of its subtree: 40 fF, 253 ps of slew and 270 ps from
# the gate to the buffer (run top-13). Where CTS_GATE_MASTER is set, each
# gate moves to the centre of its registers and takes that master, and the
# tree builder reaches it there.
if {[info exists ::env(CTS_GATE_MASTER)]} {
  set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_MASTER)]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    $inst swapMaster $gate_master
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  set_cell_padding
  detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
  puts "Clock gates moved to their registers: $moved"
}

# Tree
# Clock wires are estimated on M5 and buffered with strong LVT buffers.
# Clock gates and partitions are the builder's macro sinks. Left to itself
# it clustered them 445 um wide at the top, and a leaf buffer drove 245 um of
# wire on average (run top-13): CTS_MACRO_CLUSTER_DIAMETER bounds that.
set macro_clustering {}
if {[info exists ::env(CTS_MACRO_CLUSTER_DIAMETER)]} {
  set macro_clustering [list -macro_clustering_size $::env(CTS_MACRO_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER)]
}
set balance_levels [expr {[info exists ::env(CTS_BALANCE_LEVELS)] ? {-balance_levels} : {}}]
# Where CTS_GATE_SINKS is set, only the clock ports' nets get a tree, and
# each gate drives its registers itself. The builder had put two levels of
# buffers under each gate of 20 registers, and those registers came out
# 150 ps behind the free ones (top-18's tree stage).
set clock_nets {}
if {[info exists ::env(CTS_GATE_SINKS)]} {
  foreach clock [get_clocks *] {
    set port [$block findBTerm [get_name $clock]]
    if {$port ne "NULL"} {
      lappend clock_nets [[$port getNet] getName]
    }
  }
  if {$clock_nets eq {}} {
    error "no clock port found for CTS_GATE_SINKS"
  }
  set clock_nets [list -clk_nets [lsort -unique $clock_nets]]
}
# Where CTS_BUF_DISTANCE is set, the builder buffers its long branches itself
# and counts those buffers when it balances. Repaired afterwards, a branch of
# top-19's tree to the east of the spine took three repeaters and 150 ps
# that the builder had not counted, and its registers formed the late 5%.
set buffer_distance {}
if {[info exists ::env(CTS_BUF_DISTANCE)]} {
  set buffer_distance [list -distance_between_buffers $::env(CTS_BUF_DISTANCE)]
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}$buffer_distance \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) {*}$macro_clustering {*}$balance_levels \
  {*}$clock_nets -repair_clock_nets

# Partition branch
# A root buffer below the clock port drives one buffer for each partition,
# placed in the spine above its clock pin, and repair buffers the long wires
# between them. The builder refused this net as a tree of its own
# (CTS-0065, its delay tables out of range over 470 um).
source $::env(FLOW_DIR)/scripts/partition_clock.tcl

if {$partition_clocks ne {}} {
  set port_net [lindex $partition_clocks 0 1]
  set branch [odb::dbNet_create $block clk_partitions]
  set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] clkbuf_partitions]
  [$root_buffer findITerm A] connect $port_net
  [$root_buffer findITerm Y] connect $branch
  set port_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  $root_buffer setLocation [$port_box xMin] [expr {[$port_box yMin] - round(3.0 * $dbu)}]
  $root_buffer setPlacementStatus PLACED
  # The spine starts at the highest partition's top edge. A branch buffer
  # stands at its pin, or straight above it at the spine's bottom.
  set spine_y [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMax] : 0}
  }]]
  foreach entry $partition_clocks {
    set pin [lindex $entry 0]
    set name [[$pin getInst] getName]
    lassign [$pin getAvgXY] found pin_x pin_y
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] clkbuf_$name]
    set leaf_net [odb::dbNet_create $block clk_$name]
    [$leaf findITerm A] connect $branch
    [$leaf findITerm Y] connect $leaf_net
    $pin connect $leaf_net
    $leaf setLocation $pin_x [expr {max($pin_y, $spine_y)}]
    $leaf setPlacementStatus PLACED
  }
  set_cell_padding
  detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length 120
  detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)

  # Registers and partitions meet
  # The register tree is delayed at its root, ahead of everything but the
  # branch, until its median register reaches the latest partition's
  # registers (clock pin plus the view's longest insertion delay). Each
  # earlier partition is then delayed at its own pin.
  estimate_parasitics -placement
  lassign [clock_latencies] median partitions
  set latest [tcl::mathfunc::max {*}[dict values $partitions]]
  puts [format "Partition branch: registers' median %.1f ps, partitions' registers %s" $median \
    [join [lmap {name value} $partitions {format "%s %.1f" $name $value}] ", "]]
  for {set count 0} {$count < 40 && $latest - $median > 15.0} {incr count} {
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clkbuf_partitions"} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -load_pins $loads \
      -buffer_name clk_delay_$count -net_name clk_delay_$count
    estimate_parasitics -placement
    lassign [clock_latencies] median partitions
    set latest [tcl::mathfunc::max {*}[dict values $partitions]]
  }
  puts [format "Register tree delayed by %d buffers: median %.1f ps" $count $median]
  set target [expr {max($median, $latest)}]
  dict for {name value} $partitions {
    set added 0
    while {$target - $value > 15.0 && $added < 20} {
      insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -load_pins [get_pins $name/clk] \
        -buffer_name clk_${name}_$added -net_name clk_${name}_$added
      incr added
      estimate_parasitics -placement
      set value [dict get [lindex [clock_latencies] 1] $name]
    }
    puts [format "Partition %s: %d buffers, registers at %.1f ps" $name $added $value]
  }
}

# SRAM clock pins on the nearest leaf of their own clock net
# A leaf's root is the net reached upwards through clock buffers alone.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm CLK]
    dict lappend leaves [clock_root [$pin getNet]] $pin
  }
}
foreach entry $sram_clocks {
  lassign $entry pin root
  lassign [$pin getAvgXY] found sram_x sram_y
  set best ""
  set best_distance 0
  if {![dict exists $leaves $root]} {
    error "no register is clocked from $root, the clock net of [[$pin getInst] getName]"
  }
  foreach leaf [dict get $leaves $root] {
    lassign [$leaf getAvgXY] found x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # The SRAM takes the leaf buffer's input through a buffer of its own at
  # its clock pin, which keeps its latency at the leaves' and its long pin
  # wire off the leaf.
  set leaf_driver ""
  foreach iterm [[$best getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} {
    error "leaf net [[$best getNet] getName] has no buffer to tap"
  }
  $pin connect [[$leaf_driver findITerm A] getNet]
  set sram [[$pin getInst] getName]
  insert_buffer -buffer_cell $::env(CTS_SRAM_BUFFER) -load_pins [get_pins $sram/clk] \
    -location [list [expr {$sram_x / double($dbu) - 2.0}] [expr {$sram_y / double($dbu)}]] \
    -buffer_name clksram -net_name clksram
  puts [format "SRAM %s clock from %s beside leaf %s, %.1f um from its nearest flop" $sram \
    $root [[$best getNet] getName] [expr {$best_distance / double($dbu)}]]
}

# Synchronous clocks aligned
# Each clock gets a tree of its own. At the top, axi_clk (15 registers,
# divided from clk outside and timed with it) came out at 215 ps against
# 780 ps for clk, which failed hold by 540 ps between the two (run top-15's
# probe). Where CTS_ALIGNED_CLOCKS names a main clock and others, buffers go
# in at each other clock's root until its median latency is within a buffer's
# delay of the main clock's.
proc median_latencies {} {
  set medians [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    set values {}
    dict for {pin corners} $pins {
      lappend values [expr {[dict get $corners slow] * 1e12}]
    }
    set values [lsort -real $values]
    dict set medians $clock [lindex $values [expr {[llength $values] / 2}]]
  }
  return $medians
}
if {[info exists ::env(CTS_ALIGNED_CLOCKS)]} {
  set main_clock [lindex $::env(CTS_ALIGNED_CLOCKS) 0]
  estimate_parasitics -placement
  foreach clock [lrange $::env(CTS_ALIGNED_CLOCKS) 1 end] {
    set root [get_nets [[[$block findBTerm $clock] getNet] getName]]
    for {set count 0} {$count < 40} {incr count} {
      set medians [median_latencies]
      set gap [expr {[dict get $medians $main_clock] - [dict get $medians $clock]}]
      if {$gap < 30.0} {
        break
      }
      insert_buffer -net $root -buffer_cell $::env(CTS_BALANCE_BUFFER) -buffer_name ${clock}_align_$count \
        -net_name ${clock}_align_$count
      estimate_parasitics -placement
    }
    puts [format "Clock %s aligned to %s: %d buffers, %.1f ps apart" $clock $main_clock $count $gap]
  }
}

# Wide leaves split
source $::env(FLOW_DIR)/scripts/balance.tcl
estimate_parasitics -placement
split_wide_leaves $::env(CTS_SPLIT_BUFFER) $::env(CTS_LEAF_SPAN)

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_cell_padding
detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)

# Trial global route
# From here on, balancing and repair read parasitics from global routing,
# unless a level reads placement parasitics (INCREMENTAL_GLOBAL_ROUTE, see
# refresh_parasitics). The routes serve this stage only, and the next routes
# afresh. Its rip-up
# is bounded as for the placement's estimate: the top's ran for 80 minutes
# over the partitions (run top-11).
# The incremental routes after repair may keep overflow too: in the front
# end, the legalization of the hold buffers moved cells up to 40 um and the
# route after it stopped on GRT-0232, where the trial route had none. The
# route stage judges the overflow on routes of its own.
if {[info exists ::env(INCREMENTAL_GLOBAL_ROUTE)] && !$::env(INCREMENTAL_GLOBAL_ROUTE)} {
  estimate_parasitics -placement
} else {
  global_routing_layers $::env(ROUTING_ADJUSTMENT)
  global_route -allow_congestion -congestion_iterations 10
  estimate_parasitics -global_routing
  set ::refresh_allow_congestion 1
}

# Clock pins over the slew limit, ahead of balancing so that it counts
# their new buffers
if {[info exists ::env(CTS_PIN_SLEW)]} {
  split_slow_clock_pins $::env(CTS_SPLIT_BUFFER) $::env(CTS_PIN_SLEW)
  refresh_parasitics
}

# Leaf balancing
# The tree builder balances the gated branches against the free ones only
# roughly (latencies spread over 100 ps in the front end), which costs hold
# buffers inside and fails the port registers' window. Each leaf net whose
# registers are early is delayed by buffers in front of its loads, towards
# the latency that most registers have.
balance_leaves $::env(CTS_BALANCE_BUFFER) $::env(CTS_BALANCE_PERCENTILE) $::env(CTS_BALANCE_TOLERANCE) \
  $::env(CTS_BALANCE_ROUNDS)

# Partitions' clock pins
# Their registers follow by the insertion delay of their views.
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set inst [$block findInst [file dirname [get_full_name $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
      puts [format "Partition %s: clock pin at %.1f ps" [$inst getName] [expr {[dict get $corners slow] * 1e12}]]
    }
  }
}

write_db $out/4_1_tree.odb

# A level that sets TREE_PLACEMENT_PARASITICS repairs the built tree on
# placement parasitics, whatever its later stages read.
if {[info exists ::env(TREE_PLACEMENT_PARASITICS)] && $::env(TREE_PLACEMENT_PARASITICS)} {
  set ::env(INCREMENTAL_GLOBAL_ROUTE) 0
  estimate_parasitics -placement
}

# Setup and hold repair, functional mode
repair_design -slew_margin 20 -cap_margin 20
refresh_parasitics

# Scan enable
# scan_en is held at 0 in the functional mode, so repair leaves its nets
# alone, and the clock-gate copies above hang on nets that placement repair
# buffered for fewer loads: top-35's sign-off found 301 test-enable pins over
# the slew limit at SS (0.54 ns against 0.32), and top-36's route-stage
# repair left one such net of 22 gates spread over 263 um. A level that sets
# SCAN_ENABLE_REPAIR repairs the nets that carry scan_en here, with the pin
# free, repeaters every 100 um, and every other net held.
if {[info exists ::env(SCAN_ENABLE_REPAIR)] && $::env(SCAN_ENABLE_REPAIR)} {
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
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $scan_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  # Reading the SDC again adds to the constraints and keeps the earlier case
  # analysis, so the pin is freed by hand: top-37's repair here read the
  # nets as constant and repaired none of them (0 of 42,427 nets), and
  # sign-off found their test enables at 0.69 ns.
  set ::env(SDC_FREE_SCAN_ENABLE) 1
  read_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
  estimate_stage_parasitics
  repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100
  foreach net $held {
    $net setDoNotTouch 0
  }
  set ::env(SDC_FREE_SCAN_ENABLE) 0
  read_sdc $::env(FUNC_SDC)
  refresh_parasitics
  puts "Scan enable: [dict size $scan_nets] nets repaired with the pin free"
}
hold_profile tree
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
# The platform bars the HB delay cells with its *xp* pattern. Hold repair
# may use them, since one replaces several buffers on a scan or port path.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin [hold_setup_reserve]
refresh_parasitics

# Hold repair, shift mode
# Only shift mode times the scan paths.
read_sdc $::env(SHIFT_SDC)
estimate_stage_parasitics
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
read_sdc $::env(FUNC_SDC)
refresh_parasitics

# Clock pins over the slew limit after repair
# Legalizing the repair buffers moves registers away from their leaf
# buffers: fe-20's sign-off found 14 u_index registers at 89.4 ps of clock
# slew at TT, some 25 um from the leaf buffer that the tree had put beside
# them. The route stage repairs the timing that these buffers move.
if {[info exists ::env(CTS_PIN_SLEW)]} {
  split_slow_clock_pins $::env(CTS_SPLIT_BUFFER) $::env(CTS_PIN_SLEW) clkslew_repaired
  refresh_parasitics
}

detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
check_placement -verbose
write_stage 4_cts

# Reports
report_stage cts
