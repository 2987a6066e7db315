# Timing ECO on the routed database, by threshold-voltage swaps alone
set input 5_2_route.odb
source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set reports $out/reports

# Parasitics as sign-off extracts them
# They are extracted in a session of their own, because extraction drops the
# router's patches from the block, and a database written after it kept
# eight M2 shapes that its DEF, and so the GDS, lacked (fe-18's sign-off).
set extract [open $out/5_3_extract.tcl w]
puts $extract "read_db $out/5_2_route.odb"
puts $extract "define_process_corner -ext_model_index 0 X"
puts $extract "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
puts $extract "write_spef $out/5_3_eco.spef"
close $extract
exec openroad -no_init -no_splash -exit $out/5_3_extract.tcl > $out/logs/5_3_extract.log 2>@1
file delete $out/5_3_extract.tcl
# Port budgets on the extracted wires
# The port budgets follow the tree: the SDC takes as their reference the
# register nearest the clock's mean arrival. Read before any parasitics,
# as above, that choice rests on cell delays alone; on top-44's routed
# database it fell on a register 21.2 ps later at FF than the one sign-off
# picks on the extracted wires, and this stage read cand_ready into
# u_scorer at +20.9 ps of hold where sign-off read -0.2 ps (the 9.3 ps by
# which sign-off read top-42's s_axi_awaddr[5] worse, below, has the same
# cause). Where ECO_SDC_WITH_PARASITICS is 1, the SDC is read again each
# time the parasitics are, so that every round measures the budgets on the
# wires and cells as they then stand.
proc read_eco_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::out/5_3_eco.spef
  }
  if {[info exists ::env(ECO_SDC_WITH_PARASITICS)] && $::env(ECO_SDC_WITH_PARASITICS)} {
    read_sdc $::env(FUNC_SDC)
  }
}
read_eco_parasitics

# After each round of swaps the slack is printed as the session holds it and
# again from the parasitics read afresh.
proc refresh_eco_parasitics {} {
  puts [format "Worst slack before the parasitics are read again: %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  read_eco_parasitics
}
set ::vt_refresh refresh_eco_parasitics
puts "Before the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Swaps
# An ECO that added cells and routed their nets again stood at 656,890
# router violations after 30% of its first pass on fe-13's database and was
# dropped, so this one swaps flavours alone.
source $::env(FLOW_DIR)/scripts/vt_swap.tcl
setup_swaps 4
set margin $::env(ECO_HOLD_MARGIN)
hold_swaps 3 $margin

# Earlier capture clocks
# Where hold still fails after the flavour swaps, the buffer that drives the
# capturing register's clock pin takes the next faster flavour, which keeps
# its layout, and the swap stays unless hold or setup gets worse.
# fe-18 left three RE inputs 2.0 ps short of hold at FF, each through two
# RVT buffers that no flavour makes slower. Sign-off reads such hold about
# 1 ps worse than this session, so paths within 2 ps are taken. It runs
# after the port registers' swaps below, which move some of the same clocks.
# Swapping those buffers for the
# delay cell of the same width (HB2xp67) cured hold but broke ten of their
# wires, since that cell's output pin is shorter.
proc hold_clock_swaps {margin} {
  set drivers {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    if {[catch {sta::sta_to_db_inst [[get_property $path endpoint] instance]} inst] || $inst eq "NULL"} {
      continue
    }
    # Where ECO_HOLD_CLOCK_PARTITIONS is 1, a partition's clock pin too:
    # hold at a partition's input hangs on the partition's own clock branch
    # (top-44's sign-off read cand_ready into u_scorer at -0.2 ps at FF).
    set clock_name CLK
    if {[[$inst getMaster] isBlock]} {
      if {![info exists ::env(ECO_HOLD_CLOCK_PARTITIONS)] || !$::env(ECO_HOLD_CLOCK_PARTITIONS)} {
        continue
      }
      set clock_name clk
    }
    set clock_pin [$inst findITerm $clock_name]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    # The clock buffers above the register, up to three, nearest first
    set net [$clock_pin getNet]
    for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      lappend drivers $driver
      set net [[$driver findITerm A] getNet]
    }
  }
  set swapped 0
  foreach inst $drivers {
    set old [$inst getMaster]
    set master [flavour_of $inst $::vt_faster]
    if {$master eq "NULL"} {
      continue
    }
    set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max])}]
    set hold_before [sta::worst_slack_cmd min]
    $inst swapMaster $master
    if {[sta::worst_slack_cmd max] < $setup_floor || [sta::worst_slack_cmd min] < $hold_before} {
      $inst swapMaster $old
    } else {
      incr swapped
    }
  }
  read_eco_parasitics

  # The capturing registers themselves, one flavour either way, where the
  # hold time of the other flavour is shorter
  set registers {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    if {![catch {sta::sta_to_db_inst [[get_property $path endpoint] instance]} inst] && $inst ne "NULL"} {
      lappend registers $inst
    }
  }
  foreach inst [lsort -unique $registers] {
    set old [$inst getMaster]
    foreach step [list $::vt_faster $::vt_slower] {
      set master [flavour_of $inst $step]
      if {$master eq "NULL"} {
        continue
      }
      set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max])}]
      set hold_before [sta::worst_slack_cmd min]
      $inst swapMaster $master
      if {[sta::worst_slack_cmd max] < $setup_floor || [sta::worst_slack_cmd min] <= $hold_before} {
        $inst swapMaster $old
      } else {
        incr swapped
        break
      }
    }
  }
  read_eco_parasitics
  puts [format "Capture clocks: %d buffers and registers swapped, worst hold slack %.1f ps, worst setup slack %.1f ps" $swapped \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
# Port registers' clocks
# Sign-off holds the registers on port paths within 5% of the period of
# their mean clock arrival at every corner. fe-18 had six up to 51.9 ps after
# the mean at SS (enable_q[0]). The buffer that clocks each register later
# than the guard takes the next faster flavour, kept unless setup or hold
# gets worse.
proc port_registers {} {
  set registers {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {![catch {$pin instance} inst] && $inst ne "NULL"} {
      lappend registers [get_full_name $inst]
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![catch {$pin instance} inst] && $inst ne "NULL"} {
      lappend registers [get_full_name $inst]
    }
  }
  lsort -unique $registers
}
proc port_skew_swaps {guard} {
  set registers [port_registers]

  # Means by clock, over registers alone: at the top the partitions' clock
  # pins, which arrive a partition's insertion delay early, and the other
  # clock's registers pulled the mean down by 12 ps, and sign-off found a
  # register 52.1 ps after its clock's mean that this pass had left alone
  # (top-35).
  set latency [dict create]
  set clock_pins [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set name [file dirname [get_full_name $pin]]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [lsearch -sorted $registers $name] < 0} {
        continue
      }
      dict set latency $clock $name [expr {[dict get $corners slow] * 1e12}]
      dict set clock_pins $name $pin
    }
  }
  set drivers {}
  set means {}
  dict for {clock values} $latency {
    set mean [expr {[tcl::mathop::+ {*}[dict values $values]] / [dict size $values]}]
    lappend means [format "%s %.1f ps over %d" $clock $mean [dict size $values]]
    dict for {name value} $values {
      if {$value - $mean <= $guard} {
        continue
      }
      set inst [sta::sta_to_db_inst [[dict get $clock_pins $name] instance]]
      set clock_pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm CLK]}]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          lappend drivers [$iterm getInst]
        }
      }
    }
  }
  set swapped 0
  foreach inst [lsort -unique $drivers] {
    set old [$inst getMaster]
    set master [flavour_of $inst $::vt_faster]
    if {$master eq "NULL"} {
      continue
    }
    set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max])}]
    set hold_floor [expr {min(0.0, [sta::worst_slack_cmd min])}]
    $inst swapMaster $master
    if {[sta::worst_slack_cmd max] < $setup_floor || [sta::worst_slack_cmd min] < $hold_floor} {
      $inst swapMaster $old
    } else {
      incr swapped
    }
  }
  read_eco_parasitics
  puts [format "Port registers by clock: %s; %d clock buffers of those over %.0f ps after the mean, %d made faster" \
    [join $means ", "] [llength [lsort -unique $drivers]] $guard $swapped]
}
port_skew_swaps [expr {[info exists ::env(ECO_PORT_SKEW_GUARD)] ? $::env(ECO_PORT_SKEW_GUARD) : 40.0}]
# A level may take paths within a wider margin (ECO_HOLD_CLOCK_MARGIN, ps):
# top-42's sign-off read one input port path 9.3 ps worse than this
# session (s_axi_awaddr[5], -1.3 ps at SS against +8.0 here).
hold_clock_swaps [expr {[info exists ::env(ECO_HOLD_CLOCK_MARGIN)] ? $::env(ECO_HOLD_CLOCK_MARGIN) : 2.0}]

# Delay cells on hold paths
# Sign-off times each corner alone against its own reference register, and
# read top-42's s_axi_awaddr[5] into u_axi_slave.wr_addr[3] at -1.3 ps at SS,
# which this session, with both corners loaded, read at +8.0 ps; no flavour
# swap of its capture clock helped and its data buffer is already the
# slowest flavour. revb-11's ECO left -2.9 ps after its swaps. Where
# ECO_HOLD_INSERT_MARGIN (ps) is set, each register's input on a hold path
# within that margin (ECO_HOLD_INSERT_PORT_MARGIN for a path from an input
# port, whose reference register this session may pick otherwise than
# sign-off, which loads one corner at a time), with at least
# ECO_HOLD_INSERT_SETUP (ps) of setup slack, gets a delay cell in front of
# it (40 at most), legalized beside the register with every other cell
# locked; the cell stays unless setup or hold gets worse. The nets on both
# sides lose their wires and get guides over the two cells, for the route
# below.
set ::eco_new_nets {}
proc guide_net {net box} {
  set tech [[ord::get_db] getTech]
  foreach name {M1 M2 M3} {
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer $box 0
  }
}
proc hold_delay_inserts {margin port_margin setup_room {prefix eco_hold}} {
  set cell HB1xp67_ASAP7_75t_R
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  # Paths from input ports within their own margin, then any within the
  # first. Their endpoints are taken before any other timing query, which
  # would leave the paths invalid (the ECO of top-43 crashed so).
  set pins {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -slack_max $port_margin \
      -group_path_count 100 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  set endpoints {}
  foreach pin $pins {
    # registers only: an output port has no instance, a partition is a block
    if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "INF" || $setup < $setup_room} {
      puts [format "Hold insert: %s left, setup slack %s ps" [get_full_name $pin] $setup]
      continue
    }
    if {![dict exists $endpoints [get_full_name $pin]]} {
      dict set endpoints [get_full_name $pin] [list $pin $inst [get_property $pin lib_pin_name]]
    }
  }
  set inserted {}
  set count 0
  # in the order the paths came, the worst first
  foreach name [lrange [dict keys $endpoints] 0 39] {
    lassign [dict get $endpoints $name] pin inst pin_name
    set load [$inst findITerm $pin_name]
    set old_net [$load getNet]
    lassign [$inst getLocation] x y
    set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max])}]
    set hold_before [sta::worst_slack_cmd min]
    incr count
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    # the new cell drives the register's pin (insert_buffer may extend its name)
    set new_net [$load getNet]
    set buffer NULL
    foreach iterm [$new_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$new_net eq $old_net || $buffer eq "NULL" || [[$buffer getMaster] getName] ne $cell} {
      error "hold insert: no delay cell in front of $name"
    }
    if {[sta::worst_slack_cmd max] < $setup_floor || [sta::worst_slack_cmd min] < $hold_before} {
      puts "Hold insert: a delay cell at $name costs slack; removed"
      $load disconnect
      odb::dbInst_destroy $buffer
      $load connect $old_net
      odb::dbNet_destroy $new_net
      continue
    }
    lappend inserted [list $buffer $inst]
    puts [format "Hold insert: %s %s before %s, worst hold slack %.1f ps" $cell [$buffer getName] $name \
      [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
  if {$inserted eq {}} {
    return
  }
  set buffers [lmap pair $inserted {lindex $pair 0}]
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set guided 0
  foreach net [$::block getNets] {
    if {[llength [$net getGuides]] > 0} {
      set guided 1
      break
    }
  }
  if {!$guided} {
    read_guides $::out/route.guide
  }
  set grow [expr {2 * $::dbu}]
  foreach pair $inserted {
    lassign $pair buffer register
    set box [$buffer getBBox]
    set other [$register getBBox]
    # on the global route's cells, as the router's own guides lie
    set step [lindex [[$::block getGCellGrid] getGridX] 1]
    set rect [odb::new_Rect \
      [expr {(min([$box xMin], [$other xMin]) - $grow) / $step * $step}] \
      [expr {(min([$box yMin], [$other yMin]) - $grow) / $step * $step}] \
      [expr {((max([$box xMax], [$other xMax]) + $grow) / $step + 1) * $step}] \
      [expr {((max([$box yMax], [$other yMax]) + $grow) / $step + 1) * $step}]]
    foreach term {A Y} {
      set net [[$buffer findITerm $term] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      guide_net $net $rect
      lappend ::eco_new_nets [$net getName]
    }
    lassign [$buffer getLocation] x y
    puts [format "Hold insert: %s at (%.3f, %.3f) um" [$buffer getName] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  }
  read_eco_parasitics
  puts [format "Hold inserts: %d delay cells, worst hold slack %.1f ps, worst setup slack %.1f ps" [llength $inserted] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
if {[info exists ::env(ECO_HOLD_INSERT_MARGIN)]} {
  hold_delay_inserts $::env(ECO_HOLD_INSERT_MARGIN) \
    [expr {[info exists ::env(ECO_HOLD_INSERT_PORT_MARGIN)] ? $::env(ECO_HOLD_INSERT_PORT_MARGIN) : $::env(ECO_HOLD_INSERT_MARGIN)}] \
    $::env(ECO_HOLD_INSERT_SETUP)
}

# Partitions' registers in the clock window
# The tree stage meets the partitions' registers with the top's median on
# placement parasitics; routed, top-37's own clock check found u_fe1's and
# u_fe3's 22.1 and 35.0 ps after the median, against a window of 20 ps
# (PDCCH pre-screener timing, section Clock budget). Where
# ECO_PARTITION_WINDOW is set, each partition further than the window less
# ECO_PARTITION_GUARD from the median has the buffers of its own branch
# (those between the shared branch root and its pin) one flavour faster,
# or slower if early; the swaps stay unless setup or hold gets worse.
# A branch ends below the first buffer that drives anything else, and each
# partition is measured again after the swaps of the one before: in
# revb-12 the branches of u_fe1 and u_scorer shared buffers with u_fe3's,
# and their swaps, each judged alone on offsets taken once, moved u_fe1
# from -22.8 to +49.2 ps and u_fe3, left alone, from -17.2 to +30.9 ps.
source $::env(FLOW_DIR)/scripts/partition_clock.tcl
proc partition_branch {name} {
  set net [[[$::block findInst $name] findITerm clk] getNet]
  set buffers {}
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || [$driver getName] eq "clkbuf_partitions" ||
        ![regexp {^BUF} [[$driver getMaster] getName]] || $loads > 1} {
      break
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}
proc partition_window_swaps {window guard} {
  lassign [clock_latencies] median partitions
  foreach name [dict keys $partitions] {
    lassign [clock_latencies] median partitions
    set offset [expr {[dict get $partitions $name] - $median}]
    if {abs($offset) <= $window - $guard} {
      puts [format "Partition %s: registers %+.1f ps from the median %.1f ps" $name $offset $median]
      continue
    }
    set step [expr {$offset > 0 ? $::vt_faster : $::vt_slower}]
    set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max])}]
    set hold_floor [expr {min(0.0, [sta::worst_slack_cmd min])}]
    set swaps {}
    foreach inst [partition_branch $name] {
      set master [flavour_of $inst $step]
      if {$master ne "NULL"} {
        lappend swaps [list $inst [$inst getMaster]]
        $inst swapMaster $master
      }
    }
    read_eco_parasitics
    lassign [clock_latencies] new_median new_partitions
    set new_offset [expr {[dict get $new_partitions $name] - $new_median}]
    if {abs($new_offset) >= abs($offset) || [sta::worst_slack_cmd max] < $setup_floor ||
        [sta::worst_slack_cmd min] < $hold_floor} {
      foreach swap $swaps {
        [lindex $swap 0] swapMaster [lindex $swap 1]
      }
      read_eco_parasitics
      puts [format "Partition %s: registers %+.1f ps from the median; %d branch buffers swapped read %+.1f ps or cost slack, and were put back" \
        $name $offset [llength $swaps] $new_offset]
    } else {
      puts [format "Partition %s: registers %+.1f ps from the median, %+.1f ps with %d branch buffers swapped" \
        $name $offset $new_offset [llength $swaps]]
    }
  }
}
if {[info exists ::env(ECO_PARTITION_WINDOW)]} {
  partition_window_swaps $::env(ECO_PARTITION_WINDOW) $::env(ECO_PARTITION_GUARD)
}

# Partition inputs' hold by their branch buffers' drive
# A port wired straight to a partition pin has no top cell on its net, so
# only the partition's clock can mend its hold: revb-15's sign-off read
# cand_ready into u_scorer at -1.1 ps at FF after the capture-clock swaps
# had made every buffer of the scorer's branch SLVT. Where
# ECO_PARTITION_HOLD_RESIZE is set (ps), each partition with an input pin
# on a hold path within it has the buffers of its own branch, nearest the
# pin first, one drive smaller in their flavour (BUFx8 to BUFx6f: narrower,
# so each stays where it stands, and 4 ps faster at FF into the light load
# of the next buffer or the pin). A resize stays if those pins' hold gets
# better, setup and the worst hold no worse, and the partition's registers
# stay within ECO_PARTITION_WINDOW of the median; the nets on both sides of
# a kept resize are routed again below.
set ::branch_nets {}
proc smaller_drive {master} {
  if {![regexp {^BUFx(\d+)(f?)_ASAP7_75t_(SL|L|R)$} [$master getName] -> drive fast vt]} {
    return NULL
  }
  for {set next [expr {$drive - 1}]} {$next >= 2} {incr next -1} {
    foreach suffix [list f ""] {
      set smaller [[ord::get_db] findMaster BUFx$next${suffix}_ASAP7_75t_$vt]
      if {$smaller ne "NULL"} {
        return $smaller
      }
    }
  }
  return NULL
}
proc pins_hold {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc partition_hold_resizes {margin window} {
  # the partition pins first, before any other timing query
  set found {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
    lappend found [get_property $path endpoint]
  }
  set pins [dict create]
  foreach pin $found {
    if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || ![[$inst getMaster] isBlock] ||
        [string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend pins [$inst getName] $pin
  }
  dict for {name partition_pins} $pins {
    foreach inst [partition_branch $name] {
      set old [$inst getMaster]
      set master [smaller_drive $old]
      if {$master eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max])}]
      set hold_floor [sta::worst_slack_cmd min]
      set before [pins_hold $partition_pins]
      $inst swapMaster $master
      read_eco_parasitics
      lassign [clock_latencies] median partitions
      set offset [expr {[dict get $partitions $name] - $median}]
      set after [pins_hold $partition_pins]
      if {$after <= $before || [sta::worst_slack_cmd max] < $setup_floor ||
          [sta::worst_slack_cmd min] < $hold_floor || abs($offset) > $window} {
        $inst swapMaster $old
        read_eco_parasitics
        puts [format "Partition hold: %s %s to %s read %.1f ps from %.1f ps at its inputs, %+.1f ps from the median; put back" \
          $name [$inst getName] [$master getName] $after $before $offset]
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend ::branch_nets [$net getName]
        }
      }
      puts [format "Partition hold: %s %s to %s, its inputs %.1f ps from %.1f ps, %+.1f ps from the median" \
        $name [$inst getName] [$master getName] $after $before $offset]
    }
  }
}
if {[info exists ::env(ECO_PARTITION_HOLD_RESIZE)]} {
  partition_hold_resizes $::env(ECO_PARTITION_HOLD_RESIZE) $::env(ECO_PARTITION_WINDOW)
}

# Hold in the shift mode
# Only the shift mode times the scan paths, and the faster cells of the
# setup rounds can break their hold. Their cells are slowed with the same
# guard on the functional setup slack.
read_sdc $::env(SHIFT_SDC)
set shift_cells [path_instances min $margin]
read_sdc $::env(FUNC_SDC)
set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max])}]
set swapped 0
foreach inst $shift_cells {
  set old [$inst getMaster]
  set master [flavour_of $inst $::vt_slower]
  if {$master eq "NULL" || [regexp {^(SDF|DFF|ICG)} [$old getName]] || ![slew_room $inst]} {
    continue
  }
  $inst swapMaster $master
  if {[sta::worst_slack_cmd max] < $setup_floor} {
    $inst swapMaster $old
  } else {
    incr swapped
  }
}
read_eco_parasitics
read_sdc $::env(SHIFT_SDC)
puts [format "Shift hold: %d cells slower, worst hold slack %.1f ps" $swapped \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
read_sdc $::env(FUNC_SDC)

# Slew on the extracted wires
# Global routes read lighter than the extracted wires, and top-37's
# sign-off found outputs over the slew limit at SS that the route stage's
# repair had passed. Where ECO_SLEW_MARGIN (percent) is set, the driver of
# every pin within that margin of its limit takes the next faster flavour,
# which drives harder in the same layout, unless hold gets worse; two rounds.
proc slew_violators {margin {partition_pins 1}} {
  set limit_scale [expr {1.0 - $margin / 100.0}]
  set report $::out/eco_slew.rpt
  set_max_transition [expr {$::env(ECO_SLEW_LIMIT) * $limit_scale}] [current_design]
  report_check_types -max_slew -violators > $report
  set_max_transition 1000000 [current_design]
  set drivers {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+)/(\w+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name pin]} {
      continue
    }
    set inst [$::block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        lappend drivers [[$driver getInst] getName]
      }
    }
  }
  close $stream
  file delete $report
  # Partition inputs against their views' limit (ECO_PARTITION_SLEW_LIMIT,
  # the max_transition that flow/scripts/abstract.tcl writes into every
  # input of a view), with the same margin. The design-wide limit above
  # stands in for the views' own in that report.
  if {$partition_pins && [info exists ::env(ECO_PARTITION_SLEW_LIMIT)]} {
    set partition_limit [expr {$::env(ECO_PARTITION_SLEW_LIMIT) * $limit_scale}]
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] || [string match fakeram* [$master getName]]} {
        continue
      }
      foreach pin [get_pins [$inst getName]/*] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew eq "INF" || $slew <= $partition_limit} {
          continue
        }
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          error "slew: no net at partition pin [get_full_name $pin]"
        }
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock]} {
            lappend drivers [[$driver getInst] getName]
          }
        }
      }
    }
  }
  lsort -unique $drivers
}
proc slew_swaps {rounds margin} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set names [slew_violators $margin]
    set swapped 0
    foreach name $names {
      set inst [$::block findInst $name]
      set old [$inst getMaster]
      set master [flavour_of $inst $::vt_faster]
      if {$master eq "NULL" || [$old isBlock]} {
        continue
      }
      set hold_floor [expr {min(0.0, [sta::worst_slack_cmd min])}]
      $inst swapMaster $master
      if {[sta::worst_slack_cmd min] < $hold_floor} {
        $inst swapMaster $old
      } else {
        incr swapped
      }
    }
    read_eco_parasitics
    puts [format "Slew round %d: %d drivers within %s%% of the limit, %d made faster" $round [llength $names] \
      $margin $swapped]
    if {$swapped == 0} {
      break
    }
  }
}
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
  slew_swaps 2 $::env(ECO_SLEW_MARGIN)
}

# Drivers still over the slew limit
# A driver that no flavour brings under the limit (top-39: one INVx1, SLVT
# already, 0.342 ns at SS on a read address to a lower front end) takes the
# next drive strength of its cell. Where ECO_SLEW_RESIZE is set, it is sized
# up, legalized with every other cell locked, and its nets lose their wires
# to be routed again below.
set reroute {}
proc next_drive {master} {
  if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} [$master getName] -> stem drive fast vt]} {
    return NULL
  }
  for {set next [expr {$drive + 1}]} {$next <= 24} {incr next} {
    foreach suffix [list $fast [expr {$fast eq "" ? "f" : ""}]] {
      set bigger [[ord::get_db] findMaster ${stem}x$next${suffix}_ASAP7_75t_$vt]
      if {$bigger ne "NULL"} {
        return $bigger
      }
    }
  }
  return NULL
}
# A driver is sized up a step at a time while it stays over a cell's limit,
# at most four steps. Drivers over a partition input's limit alone are left
# to the swaps: in top-42, sized up for those too (36 drivers, some to
# BUFx24), the grown cells were legalized into the spine's west end, where
# the ECO's route stood at 489 violations after 64 iterations and at 1,514
# in its next round, and was stopped.
# Where ECO_SLEW_RESIZE_PARTITIONS is 1, drivers over a partition input's
# limit are sized up too: revb-15's sign-off found two partition inputs
# over the views' 280 ps at SS (u_fe2/rd_addr[11] 311.7 ps,
# u_scorer/cfg_cs_cces[16] 290.2 ps) whose drivers were SLVT already.
proc slew_resizes {} {
  set resized {}
  set partition_pins [expr {[info exists ::env(ECO_SLEW_RESIZE_PARTITIONS)] && $::env(ECO_SLEW_RESIZE_PARTITIONS)}]
  for {set step 1} {$step <= 4} {incr step} {
    set grown 0
    foreach name [slew_violators 0 $partition_pins] {
      set inst [$::block findInst $name]
      set master [next_drive [$inst getMaster]]
      if {$master eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      $inst swapMaster $master
      if {[lsearch -exact $resized $inst] < 0} {
        lappend resized $inst
      }
      incr grown
    }
    puts "Slew: step $step, $grown drivers a size up"
    if {$grown == 0} {
      break
    }
  }
  if {$resized eq {}} {
    return {}
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $resized $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
  }
  read_eco_parasitics
  puts "Slew: [llength $resized] drivers sized up: [join [lmap inst $resized {list [$inst getName] [[$inst getMaster] getName]}] {, }]"
  lsort -unique $nets
}
if {[info exists ::env(ECO_SLEW_RESIZE)] && $::env(ECO_SLEW_RESIZE)} {
  set reroute [slew_resizes]
}

# Loads behind a partition's output
# A cell input over the slew limit whose net a partition drives is out of
# reach of swaps and sizing: its driver is the frozen partition's own
# output. revb-16's sign-off found four at SS (worst place7426/A 348.6 ps),
# each the buffer behind a lower front end's read data, whose route runs
# some 86 um north through a column channel on M3 and then up to 36 um on
# through the spine, where placement had put the buffer beside the gather
# register it drives. Where ECO_SLEW_MOVE is 1, each such load within
# ECO_SLEW_MARGIN of the limit moves along its input's route, to the
# global-route cell with a row within 4 um that lies nearest
# ECO_SLEW_MOVE_SHARE of the way from the pin to the load (half by default,
# so that the partition's output and the moved cell each drive about half
# the wire), measured along the route's cells. Only a cell with that one
# input moves, and only if it comes 5 um nearer, legalized with every other
# cell locked. Its input net keeps its guides, its output net takes them as
# well, since they run on from the new spot to the old one; both get a
# guide over the cell and that route cell on every layer up to the route's
# highest, and lose their wires, so that the router lays them along the
# old path.
proc cell_over_rows {rows x0 y0 x1 y1} {
  # the centre of the first row's overlap with the cell, or nothing
  foreach row $rows {
    set ox0 [expr {max($x0, [$row xMin])}]
    set oy0 [expr {max($y0, [$row yMin])}]
    set ox1 [expr {min($x1, [$row xMax])}]
    set oy1 [expr {min($y1, [$row yMax])}]
    if {$ox1 > $ox0 && $oy1 > $oy0} {
      return [list [expr {($ox0 + $ox1) / 2}] [expr {($oy0 + $oy1) / 2}]]
    }
  }
  return {}
}
# The global-route cells of a net's guides, on every layer, as "ix,iy"
proc route_cells {net step} {
  set cells [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y $step} {
        dict set cells [expr {$x / $step}],[expr {$y / $step}] 1
      }
    }
  }
  return $cells
}
proc nearest_cell {cells x y step} {
  set best {}
  foreach cell [dict keys $cells] {
    lassign [split $cell ,] ix iy
    set distance [expr {abs(($ix + 0.5) * $step - $x) + abs(($iy + 0.5) * $step - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $cell]
    }
  }
  if {$best eq {}} {
    error "slew move: a net without guides"
  }
  lindex $best 1
}
# Steps from one cell to every cell of the route, along the route
proc route_distances {cells from} {
  set distances [dict create $from 0]
  set queue [list $from]
  while {$queue ne {}} {
    set queue [lassign $queue cell]
    lassign [split $cell ,] ix iy
    set hops [dict get $distances $cell]
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set next [expr {$ix + $dx}],[expr {$iy + $dy}]
      if {[dict exists $cells $next] && ![dict exists $distances $next]} {
        dict set distances $next [expr {$hops + 1}]
        lappend queue $next
      }
    }
  }
  return $distances
}
proc slew_moves {margin share} {
  set limit [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $margin / 100.0)}]
  set rows [lmap row [$::block getRows] {$row getBBox}]
  set grid_x [[$::block getGCellGrid] getGridX]
  set step [expr {[lindex $grid_x 2] - [lindex $grid_x 1]}]
  # a row within this reach of the route will do
  set reach [expr {4 * $::dbu}]
  set guided 0
  foreach net [$::block getNets] {
    if {[llength [$net getGuides]] > 0} {
      set guided 1
      break
    }
  }
  if {!$guided} {
    read_guides $::out/route.guide
  }
  set moves {}
  foreach partition [$::block getInsts] {
    set master [$partition getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} {
      continue
    }
    foreach driver [$partition getITerms] {
      set net [$driver getNet]
      if {![$driver isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set pin_box [$driver getBBox]
      set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isOutputSignal] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
          continue
        }
        # a cell with one input, so that no other net loses its pin
        set inputs 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            incr inputs
          }
        }
        if {$inputs != 1} {
          continue
        }
        set slew [get_property [get_pins [$inst getName]/[[$load getMTerm] getName]] slew_max]
        if {$slew eq "" || $slew eq "INF" || $slew <= $limit} {
          continue
        }
        lassign [$inst getLocation] lx ly
        set route [route_cells $net $step]
        set from [nearest_cell $route $px $py $step]
        set to [nearest_cell $route $lx $ly $step]
        set distances [route_distances $route $from]
        set now [expr {[dict get $distances $to] * $step}]
        # the global-route cell with a row within reach nearest the chosen
        # share of the way
        set best {}
        dict for {cell hops} $distances {
          lassign [split $cell ,] ix iy
          set x [expr {$ix * $step}]
          set y [expr {$iy * $step}]
          set spot [cell_over_rows $rows [expr {$x - $reach}] [expr {$y - $reach}] \
            [expr {$x + $step + $reach}] [expr {$y + $step + $reach}]]
          if {$spot eq {}} {
            continue
          }
          set distance [expr {$hops * $step}]
          set miss [expr {abs($distance - $share * $now)}]
          if {$best eq {} || $miss < [lindex $best 4]} {
            set best [list $distance {*}$spot [odb::new_Rect $x $y [expr {$x + $step}] [expr {$y + $step}]] $miss]
          }
        }
        if {$best eq {} || [lindex $best 0] > $now - 5 * $::dbu} {
          puts [format "Slew move: %s/%s %.1f ps left where it is" [$inst getName] [[$load getMTerm] getName] $slew]
          continue
        }
        lassign $best distance cx cy box
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {$cx - $width / 2}] $cy
        lappend moves [list $inst $net $box $slew [expr {$now / double($::dbu)}] [expr {$distance / double($::dbu)}]]
      }
    }
  }
  if {$moves eq {}} {
    puts "Slew move: no load behind a partition's output over [format %.1f $limit] ps"
    return
  }
  set moved [lmap move $moves {lindex $move 0}]
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set grow [expr {2 * $::dbu}]
  foreach move $moves {
    lassign $move inst net box slew before after
    # the input's guides, and a box over the cell and the guide it took
    set cell [$inst getBBox]
    set rect [odb::new_Rect \
      [expr {(min([$cell xMin], [$box xMin]) - $grow) / $step * $step}] \
      [expr {(min([$cell yMin], [$box yMin]) - $grow) / $step * $step}] \
      [expr {((max([$cell xMax], [$box xMax]) + $grow) / $step + 1) * $step}] \
      [expr {((max([$cell yMax], [$box yMax]) + $grow) / $step + 1) * $step}]]
    set input_guides [lmap guide [$net getGuides] {list [$guide getLayer] [$guide getBox]}]
    # The box spans every layer up to the route's highest, so that it meets
    # the route on whatever layer the route crosses that cell (revb-17's
    # first route stopped with DRT-0218 on two nets whose cell the route
    # crossed on M7 alone, with the box on M1 to M3).
    set top_level 1
    foreach guide $input_guides {
      set top_level [expr {max($top_level, [[lindex $guide 0] getRoutingLevel])}]
    }
    set box_layers {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top_level} {
        lappend box_layers $layer
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach layer $box_layers {
      odb::dbGuide_create $net $layer $layer $rect 0
    }
    lappend ::eco_new_nets [$net getName]
    foreach iterm [$inst getITerms] {
      set output [$iterm getNet]
      if {![$iterm isOutputSignal] || $output eq "NULL"} {
        continue
      }
      if {[$output getWire] ne "NULL"} {
        odb::dbWire_destroy [$output getWire]
      }
      foreach guide $input_guides {
        lassign $guide layer guide_box
        odb::dbGuide_create $output $layer $layer $guide_box 0
      }
      foreach layer $box_layers {
        odb::dbGuide_create $output $layer $layer $rect 0
      }
      lappend ::eco_new_nets [$output getName]
    }
    lassign [$inst getLocation] x y
    puts [format "Slew move: %s (%.1f ps at SS) from %.1f to %.1f um of the pin, now at (%.3f, %.3f) um" \
      [$inst getName] $slew $before $after [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  }
  puts "Slew moves: [llength $moves] loads behind partition outputs"
}
if {[info exists ::env(ECO_SLEW_MOVE)] && $::env(ECO_SLEW_MOVE)} {
  slew_moves [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}] \
    [expr {[info exists ::env(ECO_SLEW_MOVE_SHARE)] ? $::env(ECO_SLEW_MOVE_SHARE) : 0.5}]
}

# Port registers' clocks after every other move
# Sign-off holds the registers on port paths within 5% of the period of
# their clock's mean arrival over those registers, at every corner. The pass
# above runs before the capture-clock, partition-branch, shift and slew
# swaps, which move clocks again, and it swaps only the buffer straight
# above a register. Where ECO_PORT_SKEW_FINAL (ps) is set, every port
# register is measured again at each loaded corner against that mean, and
# one further than this bound from it
# - first has the clock buffers and gates above it, up to
#   ECO_PORT_SKEW_DEPTH and nearest first, one flavour faster (slower if
#   early), each swap kept if its own offset gets smaller, the worst offset
#   of the port registers no worse, and setup and hold no worse;
# - then, if still late, has its clock pin moved up the buffers above its
#   leaf (never past a clock gate, so that its clock stays gated as it was)
#   to the nearest buffer input where its clock's arrival, predicted as that
#   pin's, lies within the bound at every loaded corner (or else nearest
#   the mean), if the slew there is under CTS_PIN_SLEW at SS, and the
#   register's setup slack and the hold slack of the paths it launches, in
#   both modes, exceed the time it gains by ECO_PORT_SKEW_SLACK (ps). Its
#   old and new clock nets lose their wires and are routed again below, the
#   new one with a guide over the register and that buffer; buffers left
#   without loads go.
# The last lines name every port register still over the bound, a moved one
# as predicted; sign-off judges the routed result.
proc port_arrivals {registers} {
  set arrivals [dict create]
  set clocks [dict create]
  set insts [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set name [get_full_name [$pin instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [lsearch -sorted $registers $name] < 0} {
        continue
      }
      dict for {corner seconds} $corners {
        dict set arrivals $name $corner [expr {$seconds * 1e12}]
      }
      dict set clocks $name $clock
      dict set insts $name $inst
    }
  }
  list $arrivals $clocks $insts
}
proc port_offsets {arrivals clocks} {
  set values [dict create]
  dict for {name corners} $arrivals {
    dict for {corner ps} $corners {
      dict lappend values [list [dict get $clocks $name] $corner] $ps
    }
  }
  set offsets [dict create]
  dict for {name corners} $arrivals {
    dict for {corner ps} $corners {
      set all [dict get $values [list [dict get $clocks $name] $corner]]
      dict set offsets $name $corner [expr {$ps - [tcl::mathop::+ {*}$all] / [llength $all]}]
    }
  }
  return $offsets
}
# The offset furthest from the mean over a register's corners, signed
proc register_offset {offsets name} {
  set worst 0.0
  dict for {corner offset} [dict get $offsets $name] {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}
proc worst_port_offset {offsets} {
  set worst 0.0
  set where ""
  foreach name [dict keys $offsets] {
    set offset [register_offset $offsets $name]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set where $name
    }
  }
  list $worst $where
}
proc port_offsets_now {registers} {
  lassign [port_arrivals $registers] arrivals clocks insts
  port_offsets $arrivals $clocks
}
# Clock cells above a register, nearest first: buffers, and clock gates
# where gates is 1
proc clock_cells_above {inst depth gates} {
  set cells {}
  set net [[$inst findITerm CLK] getNet]
  while {[llength $cells] < $depth && $net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set input [$driver findITerm A]
    } elseif {$gates && [string match ICG* $master]} {
      set input [$driver findITerm CLK]
    } else {
      break
    }
    lappend cells $driver
    set net [$input getNet]
  }
  return $cells
}
# Worst slack in ps of the paths a register launches (hold) or captures
# (setup), in the mode whose SDC is loaded
proc launch_hold {name} {
  set worst 1e30
  foreach path [find_timing_paths -from [get_pins $name/CLK] -path_delay min -group_path_count 20 \
      -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc capture_setup {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
proc port_skew_final {bound depth slack_margin} {
  set registers [port_registers]
  lassign [port_arrivals $registers] arrivals clocks insts
  set offsets [port_offsets $arrivals $clocks]
  lassign [worst_port_offset $offsets] worst where
  puts [format "Port registers: %d, worst %+.1f ps from their clock's mean (%s), bound %.0f ps" \
    [dict size $offsets] $worst $where $bound]

  # Flavour swaps above the registers over the bound
  set swapped 0
  foreach name [dict keys $offsets] {
    set offset [register_offset $offsets $name]
    if {abs($offset) <= $bound} {
      continue
    }
    set step [expr {$offset > 0 ? $::vt_faster : $::vt_slower}]
    foreach cell [clock_cells_above [dict get $insts $name] $depth 1] {
      set old [$cell getMaster]
      set master [flavour_of $cell $step]
      if {$master eq "NULL"} {
        continue
      }
      lassign [worst_port_offset $offsets] worst where
      set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max])}]
      set hold_floor [expr {min(0.0, [sta::worst_slack_cmd min])}]
      $cell swapMaster $master
      read_eco_parasitics
      set trial [port_offsets_now $registers]
      set new_offset [register_offset $trial $name]
      lassign [worst_port_offset $trial] new_worst new_where
      if {abs($new_offset) >= abs($offset) || abs($new_worst) > max(abs($worst), $bound) ||
          [sta::worst_slack_cmd max] < $setup_floor || [sta::worst_slack_cmd min] < $hold_floor} {
        $cell swapMaster $old
        read_eco_parasitics
        puts [format "Port skew: %s to %s above %s read %+.1f ps (worst %+.1f) or cost slack; put back" \
          [$cell getName] [$master getName] $name $new_offset $new_worst]
        continue
      }
      incr swapped
      puts [format "Port skew: %s to %s above %s, %+.1f to %+.1f ps" [$cell getName] [$master getName] $name \
        $offset $new_offset]
      set offsets $trial
      set offset $new_offset
      if {abs($offset) <= $bound} {
        break
      }
    }
  }
  lassign [port_arrivals $registers] arrivals clocks insts
  set offsets [port_offsets $arrivals $clocks]

  # Clock pins moved up past their leaf buffers
  set moves {}
  foreach name [dict keys $offsets] {
    set offset [register_offset $offsets $name]
    if {$offset <= $bound} {
      continue
    }
    set inst [dict get $insts $name]
    set clock [dict get $clocks $name]
    set now_slow [dict get $arrivals $name slow]
    # timing up to date after the SDC was read again
    sta::worst_slack_cmd max
    set best ""
    set best_offset $offset
    foreach buffer [clock_cells_above $inst $depth 0] {
      set pin [get_pins [$buffer getName]/A]
      set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $at $clock]} {
        break
      }
      set trial $arrivals
      dict for {corner seconds} [dict get $at $clock] {
        if {[dict exists $trial $name $corner]} {
          dict set trial $name $corner [expr {$seconds * 1e12}]
        }
      }
      set trial_offsets [port_offsets $trial $clocks]
      set trial_offset [register_offset $trial_offsets $name]
      lassign [worst_port_offset $trial_offsets] trial_worst trial_where
      set slew [get_property $pin slew_max]
      puts [format "Port skew: %s from %s/A would read %+.1f ps (worst %+.1f), slew %.1f ps" $name \
        [$buffer getName] $trial_offset $trial_worst $slew]
      if {$slew > $::env(CTS_PIN_SLEW) || $trial_where ne $name && abs($trial_worst) > max(abs($offset), $bound)} {
        break
      }
      if {abs($trial_offset) < abs($best_offset)} {
        set best [list $buffer $trial [expr {$now_slow - [dict get $trial $name slow]}]]
        set best_offset $trial_offset
      }
      if {abs($trial_offset) <= $bound} {
        break
      }
    }
    if {$best eq ""} {
      puts [format "Port skew: %s at %+.1f ps has no buffer input to move to" $name $offset]
      continue
    }
    lassign $best buffer trial gain
    set setup [capture_setup $inst]
    set hold [launch_hold $name]
    read_sdc $::env(SHIFT_SDC)
    set shift_hold [launch_hold $name]
    read_sdc $::env(FUNC_SDC)
    if {min($setup, $hold, $shift_hold) < $gain + $slack_margin} {
      puts [format "Port skew: %s left at %+.1f ps; %.1f ps earlier would leave setup %.1f, hold %.1f, shift hold %.1f ps" \
        $name $offset $gain [expr {$setup - $gain}] [expr {$hold - $gain}] [expr {$shift_hold - $gain}]]
      continue
    }
    lappend moves [list $inst $buffer]
    set arrivals $trial
    set offsets [port_offsets $arrivals $clocks]
    puts [format "Port skew: %s moves to the input of %s, %+.1f to %+.1f ps, %.1f ps earlier" $name \
      [$buffer getName] $offset $best_offset $gain]
  }

  # The moves, once every measurement is done
  if {$moves ne {}} {
    set guided 0
    foreach net [$::block getNets] {
      if {[llength [$net getGuides]] > 0} {
        set guided 1
        break
      }
    }
    if {!$guided} {
      read_guides $::out/route.guide
    }
    set grow [expr {2 * $::dbu}]
    set step [lindex [[$::block getGCellGrid] getGridX] 1]
    foreach move $moves {
      lassign $move inst buffer
      set clock_pin [$inst findITerm CLK]
      set old_net [$clock_pin getNet]
      set new_net [[$buffer findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $new_net
      # buffers left without loads go, up to the new net
      set net $old_net
      while {$net ne $new_net} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          } else {
            incr loads
          }
        }
        if {$loads > 0 || $driver eq ""} {
          lappend ::eco_new_nets [$net getName]
          break
        }
        set above [[$driver findITerm A] getNet]
        puts "Port skew: [$driver getName] drives nothing now and goes"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
      }
      if {[$new_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$new_net getWire]
      }
      set box [$buffer getBBox]
      set other [$inst getBBox]
      guide_net $new_net [odb::new_Rect \
        [expr {(min([$box xMin], [$other xMin]) - $grow) / $step * $step}] \
        [expr {(min([$box yMin], [$other yMin]) - $grow) / $step * $step}] \
        [expr {((max([$box xMax], [$other xMax]) + $grow) / $step + 1) * $step}] \
        [expr {((max([$box yMax], [$other yMax]) + $grow) / $step + 1) * $step}]]
      lappend ::eco_new_nets [$new_net getName]
    }
  }
  set over 0
  foreach name [dict keys $offsets] {
    set offset [register_offset $offsets $name]
    if {abs($offset) > $bound} {
      incr over
      puts [format "Port skew: %s still %+.1f ps from its clock's mean" $name $offset]
    }
  }
  lassign [worst_port_offset $offsets] worst where
  puts [format "Port registers after the ECO: %d swaps, %d clock pins moved, worst %+.1f ps (%s), %d over %.0f ps" \
    $swapped [llength $moves] $worst $where $over $bound]
}
if {[info exists ::env(ECO_PORT_SKEW_FINAL)]} {
  port_skew_final $::env(ECO_PORT_SKEW_FINAL) $::env(ECO_PORT_SKEW_DEPTH) $::env(ECO_PORT_SKEW_SLACK)
}

# Delay cells after the clock moves
# The partition-window, shift and slew swaps, the slew moves and the
# port-register pass move cells and clocks after the delay cells above are in, and
# each keeps only the worst hold slack, which those cells have brought to
# zero in this session: a partition's branch made earlier can take the
# paths from its outputs from the margin to just above zero here, and sign-off
# then reads them below it. Where ECO_HOLD_INSERT_AFTER_CLOCKS is 1, the
# delay cells are placed again, by the same rules, once every clock move is
# done.
if {[info exists ::env(ECO_HOLD_INSERT_MARGIN)] && [info exists ::env(ECO_HOLD_INSERT_AFTER_CLOCKS)] &&
    $::env(ECO_HOLD_INSERT_AFTER_CLOCKS)} {
  hold_delay_inserts $::env(ECO_HOLD_INSERT_MARGIN) \
    [expr {[info exists ::env(ECO_HOLD_INSERT_PORT_MARGIN)] ? $::env(ECO_HOLD_INSERT_PORT_MARGIN) : $::env(ECO_HOLD_INSERT_MARGIN)}] \
    $::env(ECO_HOLD_INSERT_SETUP) eco_hold_late
}

# SLVT share
set counts {SL 0 L 0 R 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
puts [format "Cells by flavour: %s, SLVT %.1f%%" $counts \
  [expr {100.0 * [dict get $counts SL] / ([dict get $counts SL] + [dict get $counts L] + [dict get $counts R])}]]

# Port nets on the pin pitch
# The tree builder gives the clock's root net double spacing, which its pin
# cannot keep from neighbours on the minimum pitch: fe-18's route ended with
# two M5 spacing violations at the clk pin after 60 iterations. The rule
# doubles spacing only, and the net's wires already keep the default
# spacing, so the nets named in ECO_PLAIN_NETS just lose the rule. Routing
# the net again instead left 466,599 violations at 30% of the router's
# first pass and was stopped.
if {[info exists ::env(ECO_PLAIN_NETS)]} {
  foreach name $::env(ECO_PLAIN_NETS) {
    [$block findNet $name] setNonDefaultRule NULL
  }
}

# Router violations left by detailed routing
# Where ECO_ROUTE_REPAIR is set, the nets that the router's last report names
# lose their wires and are routed again along their guides, the rest kept
# (revb-8's route ended with 3 violations on M6 at the west front ends'
# east edges after 64 iterations).
proc route_violation_nets {report} {
  set names {}
  if {![file exists $report]} {
    error "no router report $report"
  }
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    # Names keep the report's escapes, which a Tcl list would drop.
    if {[regexp {^\s*srcs:} $line]} {
      foreach source [regexp -all -inline {net:\S+} $line] {
        lappend names [string range $source 4 end]
      }
    }
  }
  close $stream
  lsort -unique $names
}
proc route_violations {report} {
  set count 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $stream
  return $count
}
# Where ECO_ROUTE_REPAIR_REACH (um) is set, the nets on every partition pin
# within that reach of a violation lose their wires too. The release
# build's top-level route ended with a short between thru0_data[139] and
# u_fe0's edge, and three ECO rounds that routed the two nets named there
# again ended with the same five violations on M6 at that edge; with a
# reach of 3 um (25 nets, then 68) two rounds ended with 41, so no level
# sets it now.
proc route_violation_neighbours {report reach} {
  set names {}
  set grow [expr {round($reach * $::dbu)}]
  set boxes {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [expr {round($x0 * $::dbu) - $grow}] [expr {round($y0 * $::dbu) - $grow}] \
        [expr {round($x1 * $::dbu) + $grow}] [expr {round($y1 * $::dbu) + $grow}]]
    }
  }
  close $stream
  if {$boxes eq {}} {
    return {}
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$pin xMax] >= $x0 && [$pin xMin] <= $x1 && [$pin yMax] >= $y0 && [$pin yMin] <= $y1} {
          lappend names [$net getName]
          break
        }
      }
    }
  }
  lsort -unique $names
}
proc repair_names {report {supplies 0}} {
  set names [route_violation_nets $report]
  if {!$supplies} {
    set names [lsearch -all -inline -not -regexp $names {^(VDD|VSS)$}]
  }
  if {[info exists ::env(ECO_ROUTE_REPAIR_REACH)]} {
    set near [route_violation_neighbours $report $::env(ECO_ROUTE_REPAIR_REACH)]
    puts "Router violations: [llength $near] nets on partition pins within $::env(ECO_ROUTE_REPAIR_REACH) um of them"
    set names [lsort -unique [concat $names $near]]
  }
  return $names
}
# Where ECO_ROUTE_REPAIR_OPEN (um) is set, each net that the router's
# report names and that joins only partition pins, within 20 um, gets a
# guide over its pins' box grown by that much on every layer from M4 to the
# top routing layer, beside its own: the release build's short at u_fe0's
# east edge lay on a net of the feed-through bus from u_fe0 to u_fe1, whose
# 288 wires step down some 5 um across the column channel between pins at
# different pitches (0.192 um on M6 at u_fe0, 0.24 um at u_fe1), each in a
# one-cell corridor of its global route, and three rounds within those
# corridors kept the same five violations.
proc widen_guides {names grow} {
  set tech [[ord::get_db] getTech]
  # ECO_ROUTE_REPAIR_OPEN_TOP names the highest layer of the new guide
  # (the top routing layer by default)
  set top_layer [expr {[info exists ::env(ECO_ROUTE_REPAIR_OPEN_TOP)] ? $::env(ECO_ROUTE_REPAIR_OPEN_TOP) : $::env(MAX_ROUTING_LAYER)}]
  set top [[$tech findLayer $top_layer] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 4 && [$layer getRoutingLevel] <= $top} {
      lappend layers $layer
    }
  }
  set step [expr {[lindex [[$::block getGCellGrid] getGridX] 2] - [lindex [[$::block getGCellGrid] getGridX] 1]}]
  set widened {}
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [$::block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set box {}
    set partitions 1
    foreach iterm $iterms {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set partitions 0
        break
      }
      set pin [$iterm getBBox]
      if {$box eq {}} {
        set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
          [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
      }
    }
    lassign $box x0 y0 x1 y1
    if {!$partitions || $x1 - $x0 > 20 * $::dbu || $y1 - $y0 > 20 * $::dbu} {
      continue
    }
    set margin [expr {round($grow * $::dbu)}]
    set rect [odb::new_Rect [expr {($x0 - $margin) / $step * $step}] [expr {($y0 - $margin) / $step * $step}] \
      [expr {(($x1 + $margin) / $step + 1) * $step}] [expr {(($y1 + $margin) / $step + 1) * $step}]]
    foreach layer $layers {
      odb::dbGuide_create $net $layer $layer $rect 0
    }
    lappend widened [$net getName]
  }
  if {$widened ne {}} {
    puts "Router violations: [llength $widened] nets between partition pins get guides over their pins' box: [join $widened {, }]"
  }
}
if {[info exists ::env(ECO_ROUTE_REPAIR)] && $::env(ECO_ROUTE_REPAIR)} {
  set report $reports/route_drc.rpt
  set names [repair_names $report 1]
  puts "Router violations before the ECO: [route_violations $report], on nets: [join $names {, }]"
  set names [lsort -unique [concat $names $reroute $::branch_nets]]
  if {$names ne {} || $::eco_new_nets ne {}} {
    # Kept wires without their double spacing
    # The tree's root nets carry a rule of double spacing, which the router
    # also applies to their kept wires, and not to the wires it lays itself:
    # every ECO route of top-42 and revb-11 began with 91 and 108 violations
    # (metal spacing on M1 and M2, at their pins beside the rails), every one
    # on these 44 nets, where the detailed route had ended clean. Where
    # ECO_PLAIN_KEPT is set, each net with such a rule that keeps its wires
    # loses the rule before the route; the wires keep the default spacing,
    # which sign-off's routing check holds them to.
    if {[info exists ::env(ECO_PLAIN_KEPT)] && $::env(ECO_PLAIN_KEPT)} {
      set plain {}
      foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" &&
            [lsearch -exact $names [$net getName]] < 0} {
          $net setNonDefaultRule NULL
          lappend plain [$net getName]
        }
      }
      puts "Kept wires: [llength $plain] nets lose their double spacing"
    }
    set guided 0
    foreach net [$block getNets] {
      if {[llength [$net getGuides]] > 0} {
        set guided 1
        break
      }
    }
    if {!$guided} {
      read_guides $out/route.guide
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "no net $name from the router's report"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    if {[info exists ::env(ECO_ROUTE_REPAIR_OPEN)]} {
      widen_guides $names $::env(ECO_ROUTE_REPAIR_OPEN)
    }
    # The router can stop with DRT-1231 (a pin without an access point) on
    # a net that the ECO did not touch: top-42's ECO stopped so after nine
    # minutes, on the SE pin of a register beside the resized drivers. That
    # net loses its wires too and the route runs again, up to four times.
    # The router keeps the wires it did not lay: top-42's ECO route ended
    # with 91 violations that 64 iterations left, most between the clock
    # roots' wires near the north edge and the rails. Nets that the router
    # names in its violations then lose their wires and are routed again,
    # up to three rounds.
    set rounds 0
    for {set attempt 1} {1} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {
        detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
      } message]
      set router_log [utl::teeStringEnd]
      if {!$failed} {
        set violations [route_violations $reports/eco_route_drc.rpt]
        if {$violations == 0 || $rounds >= 3} {
          break
        }
        incr rounds
        set names [repair_names $reports/eco_route_drc.rpt]
        puts "ECO route round $rounds: $violations violations; [llength $names] nets lose their wires: [join $names {, }]"
        foreach name $names {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
          }
          if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
        if {[info exists ::env(ECO_ROUTE_REPAIR_OPEN)]} {
          widen_guides $names $::env(ECO_ROUTE_REPAIR_OPEN)
        }
        continue
      }
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $router_log]
      if {$pins eq {} || $attempt >= 4} {
        error "ECO route: $message"
      }
      foreach {match pin_name} $pins {
        set slash [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
          error "ECO route: no instance for pin $pin_name"
        }
        set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        puts "ECO route attempt $attempt stopped at $pin_name without an access point; its net [$net getName] loses its wires"
      }
    }
    puts "Router violations after the ECO's route: [route_violations $reports/eco_route_drc.rpt]"
  }
}

puts "After the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/eco_drv.rpt
write_stage 5_3_eco
file delete $out/5_3_eco.spef
