# Electrical and setup repair on placement parasitics
set input 3_2_global.odb
source $::env(FLOW_DIR)/scripts/load.tcl

# Port buffers and electrical repair, scan_en free
# Held at 0 by case analysis, scan_en would get no port buffer, and repair
# leaves a net that a port drives alone, so the pin would drive every scan
# flop and clock gate (68 ns of slew at sign-off in run scorer-6).
set ::env(SDC_FREE_SCAN_ENABLE) 1
read_sdc $::env(FUNC_SDC)

# Ports wired straight to a partition
# A net that joins a port to a hardened partition's pin and nothing else
# keeps no cell of its own, because the partition buffers its own pin. Port
# buffers on the top's RE streams (about 1,200) crowded the 2 um west margin
# and failed global routing (run top-6).
set direct {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {$iterms eq {} || [llength [$net getBTerms]] != 1} {
    continue
  }
  set partition 1
  foreach iterm $iterms {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} {
      set partition 0
    }
  }
  if {$partition} {
    $net setDoNotTouch 1
    lappend direct $net
  }
}
puts "Ports wired straight to a partition: [llength $direct]"
buffer_ports -inputs -outputs


# Fanout
# A level may bound it for repair. One of the gathers' mode copies drove
# 55 loads through a single buffer, 54 fF, and its first gate read 212 ps at
# global route (run top-27).
if {[info exists ::env(MAX_FANOUT)]} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Setup repair in the functional mode
set ::env(SDC_FREE_SCAN_ENABLE) 0
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

write_stage 3_3_repair
