# ===========================================================================
# tapcell.tcl   Quadrant rows and taps
# ===========================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# No rows on the die's edge
# ---------------------------------------------------------------------------
# pdngen leaves out the vias of a rail on the die's edge, which would stand
# half outside it, so the cells of the first and last rows lost their
# ground (run 27). The core keeps its outline and those rows are removed.
set die [$block getDieArea]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "tapcell: $removed rows on the die's edge removed"

# ---------------------------------------------------------------------------
# Rows end at the east region
# ---------------------------------------------------------------------------
# The east region carries no top standard cells, so the rows that cross it
# are cut back to its west edge before any tap is placed.
set east_box [lindex [[$block findRegion EAST] getBoundaries] 0]
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$east_box yMax] || [$box yMax] <= [$east_box yMin]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin [$row getOrigin]
  set sites [expr {([$east_box xMin] - [lindex $origin 0]) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_width
  incr trimmed
}
puts "tapcell: $trimmed rows cut back to the east region"

# ---------------------------------------------------------------------------
# Stock taps and end caps
# ---------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# ---------------------------------------------------------------------------
# Taps in short rows
# ---------------------------------------------------------------------------
# The tap command leaves rows shorter than 14 um beside a macro without a
# tap. Channels beside the tiles are under 5 um wide, so every such row gets
# one tap at its west end.
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    lappend taps [$inst getBBox]
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= 14 * $dbu} {
    continue
  }
  set covered 0
  foreach tap $taps {
    if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
      set covered 1
      break
    }
  }
  if {$covered || [$box dx] < [$tap_master getWidth]} {
    continue
  }
  set inst [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus FIRM
  incr added
}
puts "tapcell: $added taps added in short rows"
