# Threshold-voltage swaps
# The kit's three flavours of a cell share one layout, so a swap keeps every
# placement and every wire.
set ::vt_faster {R L L SL}
set ::vt_slower {SL L L R}

# A swap drops the parasitics of the cell's nets, and the slack then reads
# as if they had no wire (-35 ps where a fresh estimate gave -175 ps in
# fe-17), so each round ends by reading them again. A stage may replace
# this command.
if {![info exists ::vt_refresh]} {
  set ::vt_refresh {estimate_parasitics -global_routing}
}

# Room for a slower flavour: every output's slew under the level's
# SWAP_SLEW_LIMIT (ps), where one is set. A swap drops the nets' parasitics,
# so the slew is read before it.
proc slew_room {inst} {
  if {![info exists ::env(SWAP_SLEW_LIMIT)]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $::env(SWAP_SLEW_LIMIT)} {
        return 0
      }
    }
  }
  return 1
}

# The master one flavour along step, or NULL
proc flavour_of {inst step} {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt] || ![dict exists $step $vt]} {
    return NULL
  }
  [ord::get_db] findMaster $stem[dict get $step $vt]
}

# Instances on the data paths of the endpoints under a slack, collected in
# full before any change, since a change frees the path list
proc path_instances {path_delay slack_limit} {
  set insts {}
  foreach path [find_timing_paths -path_delay $path_delay -slack_max $slack_limit -group_path_count 1000 \
      -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if {$inst ne "NULL" && $inst ne ""} {
        lappend insts $inst
      }
    }
  }
  set db_insts {}
  foreach inst [lsort -unique $insts] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst ne "NULL"} {
      lappend db_insts $db_inst
    }
  }
  return $db_insts
}

# Cells of failing setup paths one flavour faster, round by round, until
# nothing fails or nothing is left to swap
proc setup_swaps {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set swapped 0
    foreach inst [path_instances max 0] {
      set master [flavour_of $inst $::vt_faster]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr swapped
      }
    }
    eval $::vt_refresh
    puts [format "Setup round %d: %d cells faster, worst slack %.1f ps" $round $swapped \
      [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if {$swapped == 0} {
      break
    }
  }
}

# Combinational cells of hold paths short of the margin one flavour slower,
# each kept only if the worst setup slack stays where it was or above 0
proc hold_swaps {rounds margin} {
  for {set round 0} {$round < $rounds} {incr round} {
    set swapped 0
    set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max])}]
    foreach inst [path_instances min $margin] {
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
    eval $::vt_refresh
    puts [format "Hold round %d: %d cells slower, worst hold slack %.1f ps" $round $swapped \
      [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {$swapped == 0} {
      break
    }
  }
}
