# Abstract of a partition for the top: its LEF, and the timing view of the
# one corner loaded in this session
set input $::env(ABSTRACT_SOURCE).odb
source $::env(FLOW_DIR)/scripts/load.tcl
set corner [lindex $corners 0]

# Clocks are propagated once the tree is built, so the view's arcs carry the
# partition's own insertion delay. An early view from the tree stage on
# reads placement parasitics.
if {$::env(ABSTRACT_SOURCE) eq "6_final"} {
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  read_spef $out/6_final.spef
} else {
  set ::clock_tree_built [expr {[string range $::env(ABSTRACT_SOURCE) 0 0] >= 4}]
  read_sdc $::env(FUNC_SDC)
  estimate_parasitics -placement
}

# Arcs that follow the input edge
# write_timing_model takes every arc at the edge that the session sets at
# the inputs, a sharp one by default. On top-42's final database flat
# timing, which sees a partition's first cells take the top's edges, read
# -11.6 ps of setup at SS and -16.2 ps of hold at FF where the views read
# none: u_fe2's clock pin had a 135 ps edge over 88 um of M7, behind which
# its clock root took 79.2 ps at FF. The view is written once for each pair
# of edges (clock pin, data pins) on a grid up to the inputs' limit below,
# and flow/scripts/view_tables.py merges them into tables over those edges:
# setup and hold over both, clock to output and the clock's insertion delay
# over the clock's, a feed-through over its input's. VIEW_EDGES (ps) sets
# the grid; without it the view is written once, at a sharp edge.
proc write_edge_views {edges lib} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_ports [get_full_name $source]]
    }
  }
  set data_ports {}
  foreach port [get_ports -filter "direction == input"] {
    if {[lsearch -exact $clock_ports $port] < 0} {
      lappend data_ports $port
    }
  }
  if {$clock_ports eq {} || $data_ports eq {}} {
    error "view: no clock port or no data input"
  }
  set views {}
  foreach clock_edge $edges {
    foreach data_edge $edges {
      set_input_transition $clock_edge $clock_ports
      set_input_transition $data_edge $data_ports
      set name [file rootname $lib]_${clock_edge}_${data_edge}.lib
      write_timing_model -library_name $::env(DESIGN_NAME)_$::corner -cell_name $::env(DESIGN_NAME) $name
      lappend views $name
    }
  }
  exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/scripts/view_tables.py $lib [join $edges ,] {*}$views \
    >@ stdout 2>@ stderr
  file delete {*}$views
}
set lib $out/$::env(DESIGN_NAME)_$corner.lib.new
if {[info exists ::env(VIEW_EDGES)] && [llength $::env(VIEW_EDGES)] > 1} {
  write_edge_views $::env(VIEW_EDGES) $lib
} else {
  write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $lib
}

# Input transition limit
# write_timing_model gives the inputs no max_transition, so the top repaired
# no slew at a partition pin: on top-40's final database 587 partition inputs
# read over 320 ps at SS (up to 822 ps), and flat timing, which sees the
# first cells inside (hold buffers) take that edge, read -101.0 ps of setup
# into u_fe2's configuration inputs where the views gave +77.6. Every input now
# carries a limit the top must meet. The slowest edge a lower front end's
# north pin gets from the spine, a BUFx8 over 88 um of M7, read 134.7 ps
# (u_fe2/clk, top-40); 160 ps leaves a quarter above that, and keeps a
# partition's first cell well inside the cells' own 320 ps.
# With arcs that follow the edge (VIEW_EDGES), the limit need only keep the
# partition's first cells within their own: VIEW_MAX_TRANSITION sets it,
# and the view is refused if, at that edge on every input, any cell that an
# input drives inside the partition sees more than its own limit.
set view_max_transition [expr {[info exists ::env(VIEW_MAX_TRANSITION)] ? $::env(VIEW_MAX_TRANSITION) : 160}]
if {[info exists ::env(VIEW_MAX_TRANSITION)]} {
  # every input of the kit's cells carries 320 ps
  set ::cell_max_transition 320
  set_input_transition $view_max_transition [get_ports -filter "direction == input"]
  # A clock pin is checked at its own, tighter limit. At 280 ps, the front
  # end's clock root buffer read 344.5 ps (run fe-20), where the view
  # allows 160 ps at that pin.
  if {[info exists ::env(VIEW_CLOCK_MAX_TRANSITION)]} {
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        set_input_transition $::env(VIEW_CLOCK_MAX_TRANSITION) [get_ports [get_full_name $source]]
      }
    }
  }
  set worst 0.0
  set worst_pin ""
  set over {}
  foreach port [get_ports -filter "direction == input"] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
      if {![$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      set limit $::cell_max_transition
      if {$slew eq "" || $slew eq "INF"} {
        continue
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$limit ne "" && $slew > $limit} {
        lappend over [format "%s %.1f ps over %s" [get_full_name $pin] $slew $limit]
      }
    }
  }
  if {$worst_pin eq ""} {
    error "view $corner: no cell found behind the inputs"
  }
  if {$over ne {}} {
    error "view $corner: at $view_max_transition ps on every data input, [llength $over] first cells exceed their own limit: [join [lrange $over 0 9] {; }]"
  }
  puts [format "View %s: at %s ps on every input, the first cells inside see at most %.1f ps (%s)" \
    $corner $view_max_transition $worst $worst_pin]
}
set stream [open $out/$::env(DESIGN_NAME)_$corner.lib.new]
set text [read $stream]
close $stream
set limited [regsub -all {(\n(\s*)pin\("[^"]+"\) \{\n\s*direction : input;)} $text \
  "\\1\n\\2  max_transition : $view_max_transition;" text]
if {$limited == 0} {
  error "no input pin found in the view of $corner"
}
# A clock pin may keep a tighter limit (VIEW_CLOCK_MAX_TRANSITION): its
# edge reaches every register of the partition.
if {[info exists ::env(VIEW_CLOCK_MAX_TRANSITION)]} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [regsub -all {[][\\().*+?]} [get_full_name $source] {\\&}]
      set pattern [format {(\n\s*pin\("%s"\) \{\n\s*direction : input;\n\s*max_transition : )%s;} \
        $name $view_max_transition]
      if {![regsub $pattern $text "\\1$::env(VIEW_CLOCK_MAX_TRANSITION);" text]} {
        error "view $corner: no limit found at clock pin $name"
      }
    }
  }
}
set stream [open $out/$::env(DESIGN_NAME)_$corner.lib w]
puts -nonewline $stream $text
close $stream
file delete $out/$::env(DESIGN_NAME)_$corner.lib.new
puts "View $corner: max_transition $view_max_transition ps on $limited inputs"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
