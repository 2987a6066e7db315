# Fill, the final database, netlist, DEF and parasitics
set input $::env(ROUTED).odb
source $::env(FLOW_DIR)/scripts/load.tcl

filler_placement $::env(FILL_CELLS)
check_placement

# Supply pins
# global_connect passes over dont_touch cells, which left the fixed
# feed-through chain of fe-18 (3,050 supply pins) on no net, so those cells
# are released around it.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# Net names apart from instance names
# The tree stage names each clock-gate copy and its output net alike, which
# Verilog does not allow in one module: sign-off's netlist reader stopped on
# the 346 copies of top-35, and its parasitics check found those nets
# unannotated. Such a net takes the suffix _net.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"
write_stage 6_final

# Views
# The netlist leaves out the cells that have no function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      lappend physical $name
    }
  }
}
write_def $out/6_final.def
write_verilog -remove_cells $physical $out/6_final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/6_final.spef

# Reports on extracted parasitics
# The SDC is read after the parasitics, so that its port budgets take the
# reference register that sign-off takes on the extracted wires (the ECO
# stage, Port budgets).
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/scripts/report.tcl
report_stage final
