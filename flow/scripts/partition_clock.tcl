# Partitions' registers against the top's on the clock clk, at SS
# A partition's registers follow its clock pin by the longest insertion delay
# of its slow view. Shared by the tree stage, which balances them, and the
# ECO, which keeps them in the window.
proc partition_insertion {master_name} {
  foreach lib $::env(MACRO_LIBS_SLOW) {
    if {[file tail $lib] eq "${master_name}_slow.lib"} {
      set stream [open $lib]
      set text [read $stream]
      close $stream
      if {[regexp {max_clock_tree_path;.*?values\("([0-9.]+)"\)} $text -> value]} {
        return $value
      }
    }
  }
  error "no insertion delay for $master_name in MACRO_LIBS_SLOW"
}

proc clock_latencies {} {
  set block [ord::get_db_block]
  set registers {}
  set partitions [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set latency [expr {[dict get $corners slow] * 1e12}]
    set inst [$block findInst [file dirname [get_full_name $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      dict set partitions [$inst getName] \
        [expr {$latency + [partition_insertion [[$inst getMaster] getName]]}]
    } else {
      lappend registers $latency
    }
  }
  set registers [lsort -real $registers]
  list [lindex $registers [expr {[llength $registers] / 2}]] $partitions
}
