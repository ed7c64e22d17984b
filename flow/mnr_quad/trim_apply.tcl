# ===========================================================================
# trim_apply.tcl   Swap listed clock pads, registers and path buffers to new masters
# ===========================================================================

# The flow sources this file inside a procedure, so it keeps its settings
# local and its procedures take everything as arguments.

# Footprint and placement
proc trim_pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lsort $shapes
}

proc trim_footprint {master} {
  list [$master getWidth] [$master getHeight] [[$master getSite] getName] \
    [$master getSymmetryX] [$master getSymmetryY] [$master getSymmetryR90] [trim_pin_shapes $master]
}

proc trim_placement {inst} {
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend connections [list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]]
  }
  list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] $connections
}

# ---------------------------------------------------------------------------
# Swap list
# ---------------------------------------------------------------------------
if {![info exists ::env(TRIM_SWAPS)] || ![file isfile $::env(TRIM_SWAPS)]} {
  utl::error FLW 960 "trim_apply: no swap list, TRIM_SWAPS must name a file"
}
set handle [open $::env(TRIM_SWAPS)]
set lines [split [read $handle] \n]
close $handle

# Instances and masters
set db [ord::get_db]
set block [ord::get_db_block]
set swaps {}
set ::trim_register_swaps 0
set ::trim_path_swaps 0
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] < 2} {
    utl::error FLW 961 "trim_apply: unreadable line in $::env(TRIM_SWAPS): $line"
  }
  lassign $fields pad name reason
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} {
    utl::error FLW 962 "trim_apply: no instance $pad"
  }
  if {$reason eq "crossing_hold"} {
    # A register on a short hold path, to its RVT twin (trim.sh, after
    # the pad trim)
    if {![[$inst getMaster] isSequential] || ![string match *_ASAP7_75t_R $name]} {
      utl::error FLW 967 "trim_apply: $pad is no register, or $name no RVT cell"
    }
    incr ::trim_register_swaps
  } elseif {$reason eq "setup_path"} {
    # A buffer or inverter on a path short of setup, to its LVT twin
    # (trim.sh, trim_setup.tcl)
    set old [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] || ![regexp {^(BUF|HB[0-9]|INV)[A-Za-z0-9]*_ASAP7_75t_R$} $old]
        || $name ne "[string range $old 0 end-1]L"} {
      utl::error FLW 970 "trim_apply: $pad is no RVT buffer or inverter, or $name not its LVT twin"
    }
    incr ::trim_path_swaps
  } elseif {![regexp {^clock_pad_[0-9]+$} $pad] || ![string match BUFx2_ASAP7_75t_* [[$inst getMaster] getName]]} {
    utl::error FLW 963 "trim_apply: $pad is no clock pad buffer"
  }
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 964 "trim_apply: no master $name"
  }
  lappend swaps $inst $master
}

# ---------------------------------------------------------------------------
# Footprints
# ---------------------------------------------------------------------------
set checked [dict create]
foreach {inst master} $swaps {
  set old [$inst getMaster]
  set pair [list [$old getName] [$master getName]]
  if {[dict exists $checked $pair]} {
    continue
  }
  if {[trim_footprint $master] ne [trim_footprint $old]} {
    utl::error FLW 965 "trim_apply: [$master getName] and [$old getName] differ in size, site or pin shapes"
  }
  dict set checked $pair 1
}

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------
foreach {inst master} $swaps {
  set before [trim_placement $inst]
  $inst swapMaster $master
  if {[trim_placement $inst] ne $before} {
    utl::error FLW 966 "trim_apply: [$inst getName] moved or lost a connection in the swap"
  }
}

# Pad flavour count
set flavours [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clock_pad_[0-9]+$} [$inst getName]]} {
    dict incr flavours [[$inst getMaster] getName]
  }
}
puts "trim_apply: [expr {[llength $swaps] / 2 - $::trim_register_swaps - $::trim_path_swaps}] pads, $::trim_register_swaps crossing registers and $::trim_path_swaps path buffers swapped, pad masters now $flavours"
