# Ports wired straight to a partition
# Every net that joins one port to hardened partition pins and nothing else,
# as {net distance}, the distance in um from the port to its farthest pin.
proc direct_ports {block} {
  set dbu [$block getDbUnitsPerMicron]
  set found {}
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
    if {!$partition} {
      continue
    }

    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] shape pin_x pin_y
      if {!$shape} {
        error "no pin shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set distance [expr {max($distance, abs($pin_x - $port_x) + abs($pin_y - $port_y))}]
    }
    lappend found [list $net [expr {double($distance) / $dbu}]]
  }
  return $found
}
