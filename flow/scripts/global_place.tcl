# Global placement, timing- and routability-driven
set input 3_1_scan.odb
source $::env(FLOW_DIR)/scripts/load.tcl
utl::teeStringBegin
read_sdc $::env(FUNC_SDC)
set sdc_messages [utl::teeStringEnd]

# Landing checks
# The flow stops here on a constraint that matches nothing, an unconstrained
# endpoint, a supply pin without a net and a macro that is not fixed in place.
set unmatched [regexp -all -line {STA-0(349|36[0-9]|47[0-9])} $sdc_messages]
if {$unmatched > 0} {
  error "$unmatched constraints in $::env(FUNC_SDC) match nothing"
}
check_setup -verbose -unconstrained_endpoints > $out/reports/unconstrained.rpt
if {[file size $out/reports/unconstrained.rpt] > 0} {
  error "unconstrained endpoints, see $out/reports/unconstrained.rpt"
}
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] is not fixed"
  }
}
if {$floating ne {}} {
  error "[llength $floating] supply pins without a net: [lrange $floating 0 9]"
}

# Placement
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

write_stage 3_2_global
