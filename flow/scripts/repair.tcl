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
# keeps no cell of its own when the pin lies within PORT_DIRECT_MAX_UM of the
# port, because the partition buffers its own pin. Port buffers on the top's
# RE streams (about 1,200) crowded the 2 um west margin and failed global
# routing (run top-6). A longer net gets a port buffer like any other: the
# lower front ends' scan pins, some 86 um of M7 from their die pins, read
# 350.1 ps at SS behind a 280 ps edge in top-45.
source $::env(FLOW_DIR)/scripts/direct_ports.tcl
set direct_um [expr {[info exists ::env(PORT_DIRECT_MAX_UM)] ? $::env(PORT_DIRECT_MAX_UM) : 0}]
set direct {}
set longest 0
set buffered {}
foreach entry [direct_ports $block] {
  lassign $entry net distance
  if {$distance <= $direct_um} {
    $net setDoNotTouch 1
    lappend direct $net
    set longest [expr {max($longest, $distance)}]
  } else {
    lappend buffered [format "%s %.1f" [$net getName] $distance]
  }
}
puts [format "Ports wired straight to a partition: %d, the farthest pin %.1f um from its port" \
  [llength $direct] $longest]
puts "Ports to a partition pin farther than $direct_um um, buffered: [llength $buffered]"
foreach entry $buffered {
  puts "  $entry um"
}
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
