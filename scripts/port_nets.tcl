# Unbuffered port nets of a top level: every net that joins a port to
# partition pins alone must keep within PORT_DIRECT_MAX_UM of its port.
#
#   PORT_NETS_DB=build/pdcch/6_final.odb PORT_DIRECT_MAX_UM=20 \
#     openroad -no_init -no_splash -exit scripts/port_nets.tcl
foreach name {PORT_NETS_DB PORT_DIRECT_MAX_UM} {
  if {![info exists ::env($name)]} {
    puts "PORT NETS FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(PORT_NETS_DB)]} {
  puts "PORT NETS FAIL: no database $::env(PORT_NETS_DB)"
  exit 1
}
read_db $::env(PORT_NETS_DB)
set block [ord::get_db_block]
source [file dirname [info script]]/../flow/scripts/direct_ports.tcl

set nets [direct_ports $block]
if {$nets eq {}} {
  puts "PORT NETS FAIL: no port is wired straight to a partition pin in $::env(PORT_NETS_DB)"
  exit 1
}
set limit $::env(PORT_DIRECT_MAX_UM)
set far {}
set farthest 0
foreach entry $nets {
  lassign $entry net distance
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $limit} {
    lappend far [format "%s %.1f um" [$net getName] $distance]
  }
}
if {$far ne {}} {
  puts [format "PORT NETS FAIL: %d of %d unbuffered port nets reach a partition pin more than %s um away" \
    [llength $far] [llength $nets] $limit]
  foreach entry [lrange [lsort -dictionary $far] 0 19] {
    puts "  $entry"
  }
  exit 1
}
puts [format "PORT NETS PASS: %d unbuffered port nets, each partition pin within %.1f um of its port (limit %s um)" \
  [llength $nets] $farthest $limit]
