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

# ---------------------------------------------------------------------------
# Repair straps in the row gaps
# ---------------------------------------------------------------------------
# Where a 4 um row gap holds no M8 strap of a net, pdngen adds a thin one
# for it, as close as 0.13 um to the next tile's edge, with a via stack at
# the end of every M5 strap below. Over a tile column those stacks stand
# beside the tile's link and config pins, and broke M5 spacing there in
# run 27. They are taken out over the tiles and kept over the clusters,
# which have no pins on those edges, so the gap's rails keep their way up.
set south_band_top [expr {50 * $dbu}]
set tile_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mnr_tile"} {
    set box [$inst getBBox]
    lappend tile_spans [list [expr {[$box xMin] - $dbu / 5}] [expr {[$box xMax] + $dbu / 5}]]
  }
}

set bands {}
foreach net [list $vss [$block findNet VDD]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box getDY] < $dbu
          && [$box getDX] > 100 * $dbu && [$box yMin] > $south_band_top} {
        lappend bands [list $net [$box yMin] [$box yMax]]
      }
    }
  }
}

set removed 0
foreach band $bands {
  lassign $band net low high
  set doomed {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] < $low - 50 || [$box yMax] > $high + 50} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set over_tile 0
      foreach span $tile_spans {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          set over_tile 1
        }
      }
      if {!$over_tile} {
        continue
      }
      if {[$box isVia]} {
        if {[$box getBlockVia] ne "NULL"} {
          set bottom [[[[$box getBlockVia] getViaParams] getBottomLayer] getName]
        } else {
          set bottom [[[$box getTechVia] getBottomLayer] getName]
        }
        if {$bottom in {M5 M6 M7}} {
          lappend doomed $box
        }
      } elseif {[[$box getTechLayer] getName] in {M6 M7}} {
        lappend doomed $box
      }
    }
  }
  foreach box $doomed {
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts "pdn_join: [llength $bands] repair straps in row gaps, $removed via and fill shapes over the tiles removed"
