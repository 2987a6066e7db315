# Partitions, the southern strip and the keep-out
set db [ord::get_db]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set fe_width [expr {double([[$db findMaster pdcch_fe] getWidth]) / $dbu}]
set fe_height [expr {double([[$db findMaster pdcch_fe] getHeight]) / $dbu}]
set scorer_width [expr {double([[$db findMaster pdcch_scorer] getWidth]) / $dbu}]

# Partition origins
# x is kept on 0.144 um and y on 0.192 um, so that every pin of a partition
# (M3 and M5 in x, M4 and M6 in y) lands on the top's own tracks.
proc on_track {value pitch direction} {
  expr {$direction eq "up" ? ceil($value / $pitch - 1e-9) * $pitch : floor($value / $pitch + 1e-9) * $pitch}
}
set strip $::env(SOUTH_STRIP)
set west_x [on_track $::env(EDGE_GAP) 0.144 up]
set east_x [on_track [expr {$west_x + $fe_width + $::env(COLUMN_CHANNEL)}] 0.144 up]
set lower_y [on_track $strip 0.192 up]
set upper_y [on_track [expr {$lower_y + $fe_height + $::env(ROW_CHANNEL)}] 0.192 up]
set scorer_x [on_track [expr {$die_width - $::env(EDGE_GAP) - $scorer_width}] 0.144 down]

foreach {name x y} [list u_fe0 $west_x $upper_y u_fe1 $east_x $upper_y \
                      u_fe2 $west_x $lower_y u_fe3 $east_x $lower_y \
                      u_scorer $scorer_x $lower_y] {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}

# Southern strip
# Revision B cedes it, so it holds no cell in revision A either.
if {[$die yMin] < round($strip * $dbu)} {
  odb::dbBlockage_create $block 0 [$die yMin] [$die xMax] [expr {round($strip * $dbu)}]
}

# Keep-out
# No cells, and no signals below M5, over 30 x 30 um of the north edge.
set size $::env(KEEPOUT_SIZE)
set centre [expr {$::env(KEEPOUT_CENTRE) * $die_width}]
set keepout [lmap value [list [expr {$centre - $size / 2}] [expr {$die_height - $size}] \
                           [expr {$centre + $size / 2}] $die_height] {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout
}

# Rows
# Only the spine keeps rows. The west gap and the column channels carry the
# partitions' wires and hold no cell: with rows there, global placement
# pulled 1,100 of the lower gathers' cells down beside the lower front ends'
# read pins, and their buses overflowed M6 in the channels by 1,474 (run
# top-21's placement). The lower front ends' pins now rise on M7 straight
# into the spine. The row channel and the strip hold no cell either.
#
# East of the keep-out no row remains. The register file, address generator,
# slot controller and the gather all drive or read the front ends' north
# pins, which lie west of the keep-out. Left free, the placer put the register
# file and the address generator east of it, next to the scorer, and their
# buses to the front ends crossed the keep-out (run top-9). With a 10 um
# strip of rows left at the east edge, 143 of the register file's 160 scorer
# configuration registers stood in it, 220 um from their input logic (run
# top-10, -800 ps). Now the spine's logic stays west of the keep-out, and
# only the scorer's interface and the strobe cross it, as the floorplan plans.
# A blockage over the same area keeps global placement out of it too. A
# placement region for the spine's units did not serve, since the placer
# keeps every other cell out of its area. Rows across the keep-out end at its
# west edge, so that no tap or rail lands where the rails cannot reach.
set strip_top [expr {round($strip * $dbu)}]
set spine_bottom [expr {round(($upper_y + $fe_height) * $dbu)}]

# Corner of the column channel
# Where the channel meets the spine, u_fe1's first north pins, the rising
# buses and the spine's cells shared the gcells, and the placement routes of
# runs top-27 to top-30 had most of their overflow there (557 of 1,472 in
# top-30, just above the channel and u_fe1's corner). The spine's lowest
# 4 um hold no row there.
set corner_west [expr {round(($west_x + $fe_width - 2.0) * $dbu)}]
set corner_east [expr {round(($east_x + 8.0) * $dbu)}]
set corner_top [expr {$spine_bottom + round(4.0 * $dbu)}]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

# Rows for the scorer's clock
# The scorer's clock pin lies on its north edge, 140 um east of the keep-out.
# With no row east of the keep-out, its branch buffer stood in the spine and
# drove 170 um of wire, 126 ps of the 316 ps to the pin at FF (run top-31's
# global route). Balanced at SS, that wire left the scorer's registers
# clocked late at FF, and cand_ready, wired straight from its port to the
# scorer, missed hold by 41 ps (top-31) and 96.6 ps (top-27). The spine's
# lowest rows under the keep-out therefore run on east to EAST_BAND_MARGIN
# past the scorer's clock pin. A blockage keeps global placement out of them,
# and goes after it (property released_blockages), so that the tree's and
# repair's cells are legalized there.
set scorer_inst [$block findInst u_scorer]
set scorer_box [$scorer_inst getBBox]
lassign [[$scorer_inst findITerm clk] getAvgXY] found scorer_clk_x scorer_clk_y
set band_east [expr {min($scorer_clk_x + round($::env(EAST_BAND_MARGIN) * $dbu), [$scorer_box xMax])}]
set band_top [expr {$spine_bottom + round($::env(EAST_BAND_HEIGHT) * $dbu)}]

# Tie strips
# The feed-through inputs of u_fe1 and u_fe3 are tied off, 304 pins on each
# one's west edge. With one tie cell a pin in the spine, their 608 wires ran
# down the column channel from its top corner, where every global route of
# this outline overflowed (top-27 to top-32). The channel's east part beside
# those front ends takes rows for the tie cells, which global placement
# leaves alone and the placement stage puts next to their pins.
set tie_strips {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "pdcch_fe" && [$box xMin] > round($west_x * $dbu) + 1} {
    lappend tie_strips [list [expr {[$box xMin] - round($::env(TIE_STRIP_WIDTH) * $dbu)}] [$box yMin] \
      [$box xMin] [$box yMax]]
  }
}
set tie_strips [lsort -integer -index 1 $tie_strips]

foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set x0 [$box xMin]
  set band_row [expr {[$box yMin] >= $spine_bottom && [$box yMax] <= $band_top}]
  set west_end [expr {$band_row ? $band_east : [$box yMax] <= $keepout_y0 ? $keepout_x1 : $keepout_x0}]
  set spine_row [expr {[$box yMin] >= $spine_bottom}]
  odb::dbRow_destroy $row
  foreach strip $tie_strips {
    lassign $strip strip_x0 strip_y0 strip_x1 strip_y1
    if {[$box yMin] >= $strip_y0 && [$box yMax] <= $strip_y1} {
      set tie_x0 [expr {$x0 + int(ceil(double($strip_x0 - $x0) / $site_width)) * $site_width}]
      set tie_sites [expr {($strip_x1 - $tie_x0) / $site_width}]
      odb::dbRow_create $block ${name}_tie_[lsearch $tie_strips $strip] $site $tie_x0 $y $orient HORIZONTAL \
        $tie_sites $site_width
    }
  }
  set sites [expr {($west_end - $x0) / $site_width}]
  if {!$spine_row || $sites <= 0} {
    continue
  }
  if {[$box yMin] < $corner_top} {
    set corner_sites [expr {($corner_west - $x0) / $site_width}]
    odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $corner_sites $site_width
    set east_x0 [expr {$x0 + int(ceil(double($corner_east - $x0) / $site_width)) * $site_width}]
    set east_sites [expr {($west_end - $east_x0) / $site_width}]
    odb::dbRow_create $block ${name}_east $site $east_x0 $y $orient HORIZONTAL $east_sites $site_width
  } else {
    odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $sites $site_width
  }
}

# Blockages
# East of the keep-out: all but the band, which has a blockage of its own
# that global placement releases.
set die_x1 [$die xMax]
set die_y1 [$die yMax]
odb::dbBlockage_create $block $keepout_x1 $band_top $die_x1 $die_y1
odb::dbBlockage_create $block $band_east $spine_bottom $die_x1 $band_top
odb::dbBlockage_create $block $keepout_x1 $strip_top $die_x1 $spine_bottom
set released [list [list $keepout_x1 $spine_bottom $band_east $band_top]]
odb::dbBlockage_create $block {*}[lindex $released 0]

# West of the keep-out, below the spine: all but the tie strips, whose own
# blockages global placement releases.
if {$tie_strips eq {}} {
  odb::dbBlockage_create $block [$die xMin] $strip_top $keepout_x1 $spine_bottom
} else {
  lassign [lindex $tie_strips 0] strip_x0 -> strip_x1
  odb::dbBlockage_create $block [$die xMin] $strip_top $strip_x0 $spine_bottom
  odb::dbBlockage_create $block $strip_x1 $strip_top $keepout_x1 $spine_bottom
  set gap_y $strip_top
  foreach strip $tie_strips {
    lassign $strip strip_x0 strip_y0 strip_x1 strip_y1
    if {$strip_y0 > $gap_y} {
      odb::dbBlockage_create $block $strip_x0 $gap_y $strip_x1 $strip_y0
    }
    odb::dbBlockage_create $block {*}$strip
    lappend released $strip
    set gap_y $strip_y1
  }
  if {$spine_bottom > $gap_y} {
    odb::dbBlockage_create $block $strip_x0 $gap_y $strip_x1 $spine_bottom
  }
}
odb::dbStringProperty_create $block released_blockages [join $released ";"]
odb::dbStringProperty_create $block tie_strips [join $tie_strips ";"]
odb::dbBlockage_create $block $corner_west $spine_bottom $corner_east $corner_top
