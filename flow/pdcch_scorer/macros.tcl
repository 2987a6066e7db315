# Scorer SRAMs stacked against the west edge, pins facing the logic
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] > 2} {
  error "pdcch_scorer holds [llength $srams] SRAMs, the floorplan has room for 2"
}

# Both are mirrored, so their pin edges face east. The upper one stands a
# strip below the north edge, where the statistics come in, and the lower one
# a channel below it. Origins are on 0.048 um in y, which keeps the M4 pins on
# track.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set master [[ord::get_db] findMaster fakeram_256x64]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set y [expr {$core_top - $::env(SRAM_TOP_STRIP) - $sram_height}]
set x [expr {ceil($core_left / 0.054) * 0.054}]
foreach sram $srams {
  place_macro -macro_name [$sram getName] -orientation MY \
    -location [list $x [expr {floor($y / 0.048) * 0.048}]]
  set y [expr {$y - $::env(SRAM_GAP) - $sram_height}]
}
