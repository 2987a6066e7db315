# Libraries, the stage's input and the settings every stage shares
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set vt_tags [lmap vt $::env(ASAP7_USE_VT) {string map {VT ""} $vt}]
set out $::env(OUT)

# Liberty, slow and fast
# The file names are the platform's own. Its FF SIMPLE files differ from the
# SS ones in a few XOR arcs, which STA-1111 reports for every such cell.
suppress_message STA 1111
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
set cell_libraries {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
  OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
foreach corner $corners {
  set tag [dict get {slow SS fast FF typical TT} $corner]
  foreach vt $::env(ASAP7_USE_VT) {
    foreach pattern $cell_libraries {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $tag]
    }
  }
}
foreach corner $corners {
  foreach lib $::env(MACRO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

# Netlist or database
if {[file extension $input] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $out/$input
  link_design $::env(DESIGN_NAME)
} else {
  read_db $out/$input
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Cells, wires and layers
set_dont_use $::env(DONT_USE_PATTERNS)
source $platform/setRC.tcl
if {[$block getTrackGrids] ne {}} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Layers of global routing
# The global router takes its top layer as blocked over a macro whose
# obstructions reach the layer below. At the top that is M7 over every
# partition, whose obstructions reach M6: run top-11 put 2% of its demand on
# M7 and routed the lower front ends' read buses on M3 and M5 across the upper
# ones, into 95,000 of overflow; with the range raised to M8 and M8 given no
# capacity, 103 of those nets took M7 with no overflow. A level that sets
# GLOBAL_ROUTE_CEILING routes globally so; detailed routing, which follows
# the guides, keeps MAX_ROUTING_LAYER. GLOBAL_ROUTE_ADJUSTMENTS (pairs of
# layer and adjustment) overrides the common adjustment on single layers.
proc global_routing_layers {adjustment} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $adjustment
  if {[info exists ::env(GLOBAL_ROUTE_CEILING)]} {
    set ceiling $::env(GLOBAL_ROUTE_CEILING)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$ceiling -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$ceiling
    set_global_routing_layer_adjustment $ceiling 1.0
  }
  if {[info exists ::env(GLOBAL_ROUTE_ADJUSTMENTS)]} {
    foreach {layer layer_adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $layer_adjustment
    }
  }
  if {[info exists ::env(GLOBAL_ROUTE_TRACK_PITCH)]} {
    foreach {layer pitch} $::env(GLOBAL_ROUTE_TRACK_PITCH) {
      set_tracks $layer $pitch
    }
  }
}

# Track pitch for global routing
# Over a partition the global router counts about half of M7's tracks
# (1.35 of 2.29 million resources with the partitions in place, 2.29 without
# them, in top-19), although they hold no M7 shape, and it sent the lower
# front ends' read buses round through the channels (4,993 overflow). A
# level that sets GLOBAL_ROUTE_TRACK_PITCH (pairs of layer and pitch) gives
# those layers a finer track grid while it routes globally; write_stage puts
# the platform's grid back, so that detailed routing sees the real tracks.
proc platform_tracks {layer} {
  set text [read [open $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl]]
  if {![regexp -line "^make_tracks $layer (.*)\$" $text -> arguments]} {
    error "no tracks for $layer in the platform"
  }
  return $arguments
}

proc set_tracks {layer pitch} {
  set block [ord::get_db_block]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  odb::dbTrackGrid_destroy [$block findTrackGrid $tech_layer]
  set arguments [platform_tracks $layer]
  if {$pitch ne ""} {
    set option [expr {[$tech_layer getDirection] eq "VERTICAL" ? "-x_pitch" : "-y_pitch"}]
    regsub -- "$option \\S+" $arguments "$option $pitch" arguments
  }
  make_tracks $layer {*}[tracks_from_origin $arguments]
}

# Track offsets from y = 0
# make_tracks counts offsets from the die's corner. Revision B's die starts
# 10.8 um up, which is no whole number of M6 and M7 pitches (0.064 um), so
# its offsets are taken back by that much and every track keeps revision A's
# position, under the partitions' pins too.
proc tracks_from_origin {arguments} {
  set die_bottom [[[ord::get_db_block] getDieArea] yMin]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set offset [expr {round([dict get $arguments -y_offset] * $dbu)}]
  set pitch [expr {round([dict get $arguments -y_pitch] * $dbu)}]
  set offset [expr {$offset - $die_bottom % $pitch}]
  if {$offset <= 0} {
    incr offset $pitch
  }
  dict set arguments -y_offset [expr {double($offset) / $dbu}]
  return $arguments
}

proc make_platform_tracks {} {
  set text [read [open $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl]]
  foreach {-> layer arguments} [regexp -all -inline -line {^make_tracks (\S+) (.*)$} $text] {
    make_tracks $layer {*}[tracks_from_origin $arguments]
  }
}

# Scan twin of a plain flop master, or an empty string
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_.*)$} $master_name -> edge size suffix]} {
    return ""
  }
  return SDF${edge}x${size}_$suffix
}

proc write_stage {name} {
  if {[info exists ::env(GLOBAL_ROUTE_TRACK_PITCH)]} {
    foreach {layer pitch} $::env(GLOBAL_ROUTE_TRACK_PITCH) {
      set_tracks $layer ""
    }
  }
  write_db $::env(OUT)/$name.odb
}
