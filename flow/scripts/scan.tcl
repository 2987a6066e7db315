# Scan flops and clock-gate test enables
set input 2_floorplan.odb
source $::env(FLOW_DIR)/scripts/load.tcl

set scan_enable [[$block findBTerm scan_en] getNet]
set db [ord::get_db]

# Clock gates open in shift
# Synthesis tied every SE low. Each gate's SE now hangs on scan_en, and a tie
# cell left without loads goes.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set old_net [$pin getNet]
  if {$old_net ne "NULL" && $old_net ne $scan_enable} {
    lappend ties $old_net
  }
  $pin disconnect
  $pin connect $scan_enable
  incr gates
}
foreach net [lsort -unique $ties] {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {$loads eq {} && [$net getBTerms] eq {}} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# Scan flops
# Each plain flop is replaced by its SDFH twin with SE on scan_en. Until the
# chains are stitched, SI takes the flop's own QN, so no input floats and no
# tie cells are spent.
set flops 0
foreach inst [$block getInsts] {
  set twin_name [scan_twin [[$inst getMaster] getName]]
  if {$twin_name eq ""} {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr flops
}
puts "Clock gates on scan_en: $gates"
puts "Scan flops: $flops"

# Constants
# One tie cell a load, placed next to it.
foreach cell [list TIELOx1_ASAP7_75t_[lindex $vt_tags 0]/L TIEHIx1_ASAP7_75t_[lindex $vt_tags 0]/H] {
  set lib_cell [get_lib_cells [file dirname $cell]]
  if {$lib_cell ne ""} {
    repair_tie_fanout [get_name [get_property [lindex $lib_cell 0] library]]/$cell
  }
}
global_connect

write_stage 3_1_scan
