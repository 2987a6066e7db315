# Placed cells of a level by kind
# Usage: CHECK_DB=database openroad -exit scripts/cell_kinds.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Kind of an instance
# Clock and repair cells are told apart by the names the flow gives them;
# every other cell by its master.
proc cell_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  switch -regexp -- $master {
    {^(FILLER|DECAP)} { return fill }
    {^TAPCELL} { return tap }
    {^TIE} { return tie }
    {^ICG} { return "clock gate" }
    {^(DFF|SDF|ASYNC_DFF)} { return flop }
    {^DHL|^DLL} { return latch }
  }
  switch -regexp -- $name {
    {^(clkbuf|clk_delay|clksplit|clkload|delaybuf|cts)} { return "clock buffer" }
    {^hold} { return "hold buffer" }
    {^feedthrough_} { return "feed-through buffer" }
    {^(rebuffer|place|wire|split|repair|clone|gate|max_length|load_slew|fanout|input|output|buffer)[0-9_]} {
      return "repair buffer"
    }
  }
  return logic
}

set counts [dict create]
set areas [dict create]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  set master [$inst getMaster]
  dict incr counts $kind
  if {![dict exists $areas $kind]} {
    dict set areas $kind 0.0
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}

set total 0
set total_area 0.0
puts [format "%-20s %8s %12s" kind cells "area (um2)"]
foreach kind {logic flop latch "clock gate" "clock buffer" "repair buffer" "hold buffer" "feed-through buffer" tie tap fill macro} {
  if {![dict exists $counts $kind]} {
    continue
  }
  set count [dict get $counts $kind]
  set area [dict get $areas $kind]
  puts [format "%-20s %8d %12.1f" $kind $count $area]
  if {$kind ni {fill macro}} {
    incr total $count
    set total_area [expr {$total_area + $area}]
  }
}
puts [format "%-20s %8d %12.1f" "placed, fill aside" $total $total_area]
