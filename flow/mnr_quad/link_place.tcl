# ===========================================================================
# link_place.tcl   South link registers beside their receiving tiles
# ===========================================================================

# A column link register stands in for the input register of the tile
# that it feeds, so the tile's bypassed path into its first crossbar stage
# starts there and has 0.300 ns outside the tile. Left to the placer, the
# registers sat half way between W0 and E0 (x = 189 to 222 um), and the
# wire from u_link_east_south to E0's south_in took 258 ps of it, which
# flat timing of run 40 read as -1.6 ps into E0's delay lanes. Each
# register now stands in the south band under the tile pin that it
# drives, FIRM through global placement (post_global_place.tcl releases
# it), and the long wire is on the sending side, which has 0.683 ns.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tile input that a register drives, through inverters and buffers
proc link_target {inst depth} {
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    foreach load [[$out getNet] getITerms] {
      set cell [$load getInst]
      if {$cell eq $inst || ![$load isInputSignal]} {
        continue
      }
      if {[$cell isBlock] && [string match u_tile_* [$cell getName]]} {
        return $load
      }
      if {$depth < 2 && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
        set found [link_target $cell [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

set link_registers 0
foreach inst [$block getInsts] {
  if {![regexp {^u_link_(west|east)_south\.data_out} [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set pin [link_target $inst 0]
  if {$pin eq ""} {
    utl::error FLW 950 "link_place: [$inst getName] drives no tile input"
  }
  set tile_box [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set master [$inst getMaster]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2}]
  set limit [expr {$x + round(6.0 * $dbu)}]

  # Cell rows downward from 2 um below the tile's south edge
  set site ""
  for {set step 0} {$step < 12 && $site eq ""} {incr step} {
    set y [expr {[$tile_box yMin] - round(2.0 * $dbu) - $step * 270}]
    set site [trunk_site $x $y $master $limit]
  }
  if {$site eq ""} {
    utl::error FLW 951 "link_place: no free site under the pin of [$inst getName]"
  }
  lassign $site x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr link_registers
}
if {$link_registers != 64} {
  utl::error FLW 952 "link_place: $link_registers south link registers placed, expected 64"
}
puts "link_place: $link_registers south link registers under their tiles' pins"
