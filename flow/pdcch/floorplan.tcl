# Top outline from the partitions' abstracts and the channels between them
set input 1_synth.v
source $::env(FLOW_DIR)/scripts/load.tcl

set db [ord::get_db]
set front_end [$db findMaster pdcch_fe]
set scorer [$db findMaster pdcch_scorer]
set fe_width [expr {double([$front_end getWidth]) / $dbu}]
set fe_height [expr {double([$front_end getHeight]) / $dbu}]
set scorer_width [expr {double([$scorer getWidth]) / $dbu}]
set scorer_height [expr {double([$scorer getHeight]) / $dbu}]

# Width
# West gap, two front-end columns, two channels, the scorer and the east gap,
# rounded up to 0.432 um, a whole number of sites and of pin tracks.
set gap $::env(EDGE_GAP)
set channel $::env(COLUMN_CHANNEL)
set die_width [expr {2 * $gap + 2 * $fe_width + 2 * $channel + $scorer_width}]
set die_width [expr {ceil($die_width / 0.432) * 0.432}]
set die_height $::env(DIE_HEIGHT)

# Height
# The southern strip, two rows of front ends and the channel between them must
# leave the spine at least the keep-out's height.
set strip $::env(SOUTH_STRIP)
set rows_top [expr {$strip + 2 * $fe_height + $::env(ROW_CHANNEL)}]
set spine [expr {$die_height - max($rows_top, $strip + $scorer_height)}]
if {$spine < $::env(KEEPOUT_SIZE) + 2.0} {
  error [format "the spine is %.2f um high, the keep-out needs %.2f um" $spine $::env(KEEPOUT_SIZE)]
}
puts [format "Die %.3f x %.3f um, spine %.2f um high" $die_width $die_height $spine]

# Outline targets
# The outline is about twice as wide as tall and within the die-area goal.
# Revision B keeps the width and loses the strip, which leaves it at about
# 2.1 to 1.
set outline_height [expr {$::env(REVISION) eq "B" ? $die_height - $strip : $die_height}]
set ratio [expr {$die_width / $outline_height}]
set area [expr {$die_width * $outline_height}]
lassign $::env(ASPECT_RATIO_RANGE) ratio_low ratio_high
puts [format "Aspect ratio %.3f, die area %.0f um2" $ratio $area]
if {$ratio < $ratio_low || $ratio > $ratio_high} {
  error [format "aspect ratio %.3f lies outside %s to %s" $ratio $ratio_low $ratio_high]
}
if {$area > $::env(DIE_AREA_GOAL)} {
  error [format "die area %.0f um2 exceeds the goal of %s um2" $area $::env(DIE_AREA_GOAL)]
}

# Revision B cedes the strip: its die starts at the strip's top edge, and
# every coordinate above it stays as in revision A.
set die_bottom [expr {$::env(REVISION) eq "B" ? $strip : 0.0}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 $die_bottom $die_width $die_height] \
  -core_area [list 0 $die_bottom $die_width $die_height]
make_platform_tracks

write_stage 2_1_floorplan
