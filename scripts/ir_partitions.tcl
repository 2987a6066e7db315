# Static IR drop of the top's grid with each partition's current spread over
# its supply pins
#
# Sign-off's ir check loads a hardened partition as one instance, whose
# whole current the solver draws at the partition's centre: in top-37 each
# front end's 38 mA entered its M6 pin stripes along one line at its centre,
# and the drop there was most of the 4.45% that sign-off read. A partition
# draws its current over its whole area, through its own grid to its M6 pin
# stripes, and its own sign-off judges that grid from those pins. This check
# stands in for the top's share: it spreads each partition's power evenly
# over load points on its pin stripes and solves the top's grid from the
# bumps, with the same solver.
#
# Inputs (environment):
#   IR_DB         the top's final database
#   IR_POWER      per-instance power of the top's cells (a table with the
#                 columns instance and total_w, as sign-off's power check
#                 writes it)
#   IR_PARTITIONS master and milliwatts of each partition, as pairs
#   IR_SOURCES    feed points, lines of: net layer x y (um)
#   IR_LIMIT      the top's share of the drop, percent of the supply
#   IR_VOLTS      the supply
#   IR_PITCH      spacing of the load points along a stripe (um)
#   IR_MODEL      spread (default) or centre, which loads each partition as
#                 one instance the way sign-off does, for comparison
# The kit's resistances are taken as sign-off takes them: each metal's
# resistance per um from the platform's setRC.tcl times the layer's minimum
# width (the sheet resistance), each cut's from the same file; M8 and M9,
# which that file leaves out, take M7's sheet resistance.
# Prints one line per net and ends with IR PASS or IR FAIL; any error fails.

proc fail {message} {
  puts "IR FAIL: $message"
  exit 1
}
foreach name {IR_DB IR_POWER IR_PARTITIONS IR_SOURCES IR_LIMIT IR_VOLTS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set model [expr {[info exists ::env(IR_MODEL)] ? $::env(IR_MODEL) : "spread"}]
set pitch [expr {[info exists ::env(IR_PITCH)] ? $::env(IR_PITCH) : 5.4}]
if {$model ni {spread centre}} {
  fail "unknown model $model"
}

read_db $::env(IR_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Resistances
set rc [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set metals {}
while {[gets $rc line] >= 0} {
  if {[regexp {set_layer_rc -layer (\S+) -resistance (\S+)} $line -> layer kohm_per_um]} {
    set tech_layer [$tech findLayer $layer]
    set width [expr {[$tech_layer getWidth] / double($dbu)}]
    $tech_layer setResistance [expr {$kohm_per_um * 1000.0 * $width}]
    dict set metals $layer [$tech_layer getResistance]
  } elseif {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohm]} {
    [$tech findLayer $layer] setResistance [expr {$kohm * 1000.0}]
  }
}
close $rc
if {![dict exists $metals M7]} {
  fail "no M7 resistance in setRC.tcl"
}
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [dict get $metals M7]
}
foreach layer {V8 V9} {
  if {[[$tech findLayer $layer] getResistance] == 0} {
    [$tech findLayer $layer] setResistance [[$tech findLayer V7] getResistance]
  }
}

# Power of the top's own cells
set power [dict create]
set stream [open $::env(IR_POWER)]
gets $stream header
set columns [split $header "\t"]
set name_column [lsearch $columns instance]
set total_column [lsearch $columns total_w]
if {$name_column < 0 || $total_column < 0} {
  fail "$::env(IR_POWER) has no instance and total_w columns"
}
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  dict set power [lindex $fields $name_column] [lindex $fields $total_column]
}
close $stream

set scene [sta::cmd_scene]
set partitions {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  } elseif {[dict exists $power $name]} {
    psm::set_inst_power $inst $scene [dict get $power $name]
  }
}
set partition_mw [dict create {*}$::env(IR_PARTITIONS)]

# Load points
# One small block with a single supply pin on M6 stands on each stripe every
# IR_PITCH um, and takes its share of its partition's power; the partition
# itself then draws nothing. The centre model gives each partition its own
# power instead.
# The solver asks the timer for each instance's library cell, so the load
# blocks come from a LEF and a Liberty file of their own: a 54 nm square with
# the supply pin alone, on M6.
set out_dir [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "."}]
set lef [open $out_dir/ir_load.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net_name {VDD VSS} {
  puts $lef "MACRO IR_LOAD_$net_name
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 0.054 BY 0.054 ;
  PIN $net_name
    DIRECTION INOUT ;
    USE [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}] ;
    PORT
      LAYER M6 ;
        RECT 0 0 0.054 0.054 ;
    END
  END $net_name
END IR_LOAD_$net_name"
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $out_dir/ir_load.lef
set liberty [open $out_dir/ir_load.lib w]
puts $liberty "library (ir_load) {
  delay_model : table_lookup ;
  time_unit : \"1ps\" ;
  voltage_unit : \"1V\" ;
  current_unit : \"1mA\" ;
  capacitive_load_unit (1, ff) ;
  pulling_resistance_unit : \"1kohm\" ;
  leakage_power_unit : \"1pW\" ;
  voltage_map (VDD, $::env(IR_VOLTS)) ;
  voltage_map (VSS, 0) ;
  cell (IR_LOAD_VDD) { area : 0 ; pg_pin (VDD) { voltage_name : VDD ; pg_type : primary_power ; } }
  cell (IR_LOAD_VSS) { area : 0 ; pg_pin (VSS) { voltage_name : VSS ; pg_type : primary_ground ; } }
}"
close $liberty
read_liberty $out_dir/ir_load.lib
set size [expr {round(0.054 * $dbu)}]
foreach net_name {VDD VSS} {
  set master [$db findMaster IR_LOAD_$net_name]
  if {$master eq "NULL"} {
    fail "the load block IR_LOAD_$net_name was not read"
  }
  dict set load_master $net_name $master
}
set loads {VDD {} VSS {}}
set load_count 0
foreach inst $partitions {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $partition_mw $master_name]} {
    fail "no power given for partition $master_name"
  }
  set watts [expr {[dict get $partition_mw $master_name] / 1000.0}]
  if {$model eq "centre"} {
    psm::set_inst_power $inst $scene $watts
    continue
  }
  psm::set_inst_power $inst $scene 0.0
  if {[$inst getOrient] ne "R0"} {
    fail "[$inst getName] is not placed R0"
  }
  lassign [$inst getLocation] x0 y0
  foreach net_name {VDD VSS} {
    set points {}
    set mterm [[$inst getMaster] findMTerm $net_name]
    if {$mterm eq "NULL"} {
      fail "$master_name has no $net_name pin"
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        set y [expr {$y0 + ([$box yMin] + [$box yMax]) / 2}]
        set step [expr {round($pitch * $dbu)}]
        for {set x [expr {$x0 + [$box xMin] + $step / 2}]} {$x < $x0 + [$box xMax]} {incr x $step} {
          lappend points [list $x $y]
        }
      }
    }
    if {$points eq {}} {
      fail "[$inst getName] has no M6 stripe on $net_name"
    }
    set share [expr {$watts / [llength $points]}]
    set net [$block findNet $net_name]
    foreach point $points {
      set load [odb::dbInst_create $block [dict get $load_master $net_name] ir_load_[incr load_count]]
      $load setLocation [expr {[lindex $point 0] - $size / 2}] [expr {[lindex $point 1] - $size / 2}]
      $load setPlacementStatus FIRM
      [$load findITerm $net_name] connect $net
      dict lappend loads $net_name [list $load $share]
    }
  }
}

# Sources
# The net's own pins become wires, and the feed points become its pin.
set sources {VDD {} VSS {}}
set stream [open $::env(IR_SOURCES)]
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 4} {
    fail "unread source line: $line"
  }
  lassign $line net_name layer x y
  dict lappend sources $net_name [list $layer $x $y]
}
close $stream
set half [expr {round(0.8 * $dbu)}]
foreach net_name {VDD VSS} {
  if {[dict get $sources $net_name] eq {}} {
    fail "no source for $net_name"
  }
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net ${net_name}_bumps]
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach source [dict get $sources $net_name] {
    lassign $source layer x y
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
      [expr {$cx + $half}] [expr {$cy + $half}]
  }
  $bpin setPlacementStatus FIRM
}

# Solve each net with only its own loads drawing power
set failed 0
foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
  set_pdnsim_net_voltage -net VSS -voltage 0
  foreach other {VDD VSS} {
    foreach load [dict get $loads $other] {
      psm::set_inst_power [lindex $load 0] $scene [expr {$other eq $net_name ? [lindex $load 1] : 0.0}]
    }
  }
  set file [file join $out_dir ${net_name}_$model.voltage.csv]
  analyze_power_grid -net $net_name -voltage_file $file
  # Worst drop from the voltage file, so that nothing is read from the log
  set stream [open $file]
  gets $stream header
  set worst 0.0
  set where ""
  set rows 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {![string is double -strict $volts]} {
      fail "unread voltage line: $line"
    }
    incr rows
    set drop [expr {$net_name eq "VDD" ? $::env(IR_VOLTS) - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst at ($x, $y)"
    }
  }
  close $stream
  if {$rows == 0} {
    fail "no voltage in $file"
  }
  set pct [expr {100.0 * $worst / $::env(IR_VOLTS)}]
  puts [format "IR %s %s: worst drop %.2f mV (%.2f%%) at %s, limit %.2f%%" $net_name $model \
    [expr {$worst * 1000}] $pct $where $::env(IR_LIMIT)]
  if {$pct > $::env(IR_LIMIT)} {
    set failed 1
  }
}
puts [expr {$failed ? "IR FAIL" : "IR PASS"}]
exit $failed
