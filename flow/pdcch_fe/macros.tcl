# Front-end SRAMs along the north edge, as two pairs around pin channels
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] > 4} {
  error "pdcch_fe holds [llength $srams] SRAMs, the floorplan has room for 4"
}

# Pair geometry
# The west macro of a pair is mirrored so that both pin edges face the
# channel. Origins are kept on multiples of 0.048 um in y, which puts the
# M4 pins on their tracks, and of 0.054 um in x, the site width.
set core [$block getCoreArea]
set core_top [expr {double([$core yMax]) / $dbu}]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set master [[ord::get_db] findMaster fakeram_256x64]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set channel $::env(PIN_CHANNEL)
set y [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]

set pair 0
foreach centre $::env(SRAM_PAIR_CENTRES) {
  set west [lindex $srams [expr {2 * $pair}]]
  set east [lindex $srams [expr {2 * $pair + 1}]]
  if {$east eq ""} {
    break
  }
  set channel_west [expr {$centre * $die_width - $channel / 2}]
  set x_west [expr {round(($channel_west - $sram_width) / 0.054) * 0.054}]
  set x_east [expr {$x_west + $sram_width + $channel}]
  set x_east [expr {round($x_east / 0.054) * 0.054}]
  place_macro -macro_name [$west getName] -location [list $x_west $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list $x_east $y] -orientation R0
  incr pair
}
