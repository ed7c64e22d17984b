# ===========================================================================
# pdn_join.tcl   One VSS: join the east grid's ground to the top's
# ===========================================================================

# pdngen builds the VDD_SW region's grid apart from the top grid, VSS
# included, so the east half's ground met the rest only through the bumps
# (run 27). VSS is the one ground of both domains: each M8 VSS strap of the
# top grid that ends at the region's west edge is joined in M8 to the east
# grid's VSS strap beside it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [lindex [[$block findRegion EAST] getBoundaries] 0]
set vss [$block findNet VSS]
set m8 [[ord::get_db_tech] findLayer M8]

set top_straps {}
set east_straps {}
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m8} {
      continue
    }
    if {[$box xMin] >= [$region xMin]} {
      lappend east_straps $box
    } elseif {[$box xMax] < [$region xMin] && [$box xMax] > [$region xMin] - 5 * $dbu} {
      lappend top_straps [list $swire $box]
    }
  }
}

set joined 0
foreach entry $top_straps {
  lassign $entry swire top
  foreach east $east_straps {
    set y_low [expr {max([$top yMin], [$east yMin])}]
    set y_high [expr {min([$top yMax], [$east yMax])}]
    if {$y_high - $y_low < 0.4 * $dbu || [$east xMin] > [$region xMin] + 5 * $dbu} {
      continue
    }
    odb::dbSBox_create $swire $m8 [$top xMax] $y_low [$east xMin] $y_high STRIPE
    incr joined
    break
  }
}

# The region is about 635 um tall and the straps stand 10 um apart.
if {$joined < 50} {
  utl::error FLW 921 "pdn_join: $joined VSS joints between the top and east grids, expected at least 50"
}
puts "pdn_join: $joined M8 joints between the top's and the east region's VSS"
