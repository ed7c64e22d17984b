# ===========================================================================
# eco_detour.tcl   Buffers that stand off their nets' way, after the ECO
# ===========================================================================
# The flow's and the ECO stage's repairs judge slew on Steiner estimates,
# which cross the macros. On run 39 a repair buffer of the scan net from W3
# to W2 stood in the channel east of W2 while its driver and its load stood
# in the channel west of it, and the routed net between them, round W2 by
# its row gap, reached 336.6 ps of slew at the slow corner against 320 ps.
# This stage reads the routed database with its extraction at the slow
# corner. For each pin over 95% of the SDC's 288 ps bar whose net a buffer
# drives, the buffer moves half way between its own driver and its loads
# when it stands more than 20 um from there; it is legalized with every
# other cell locked, and its two nets are routed again.
#
# A move stands only where legalization leaves the buffer clearly nearer
# that point. On run 51 the target of wire806 lay over a tile, the
# legalizer put the buffer back 1.1 um from its own place, and the new
# route of its unchanged nets raised _5677_/A from 304 to 417 ps. Such a
# buffer now keeps its place and its wires. In the second step (on the
# new extraction) the RVT driver of each pin still over 95% of the bar
# swaps to its LVT twin, which has the same footprint and needs no new
# route.

set odb_file    $::env(DETOUR_ODB)
set spef_file   $::env(DETOUR_SPEF)
set out_file    $::env(DETOUR_OUT)
set threads     $::env(DETOUR_THREADS)
set project     [file normalize [file dirname [info script]]/../..]
set kit         [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set tile_views  $project/build/mnr_tile/views
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}

suppress_message STA 1212
foreach flavour {RVT LVT} {
  foreach file [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                  OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib \
                  SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach library [list $tile_views/mnr_tile_slow.lib $project/views/mnr_cluster_edge.lib \
                   $project/views/mnr_cluster_middle.lib $kit/lib/NLDM/fakeram7_256x32.lib] {
  if {![file exists $library]} {
    error "eco_detour: missing $library"
  }
  read_liberty $library
}
read_db $odb_file
set ::env(SIGNOFF_MODE) functional
set ::clock_tree_built 1
read_sdc $project/constraints/mnr_quad_functional.sdc
read_spef $spef_file
set_propagated_clock [all_clocks]
source $project/flow/mnr_quad/final_rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Pins near the slew limit, from the timer's report
# ---------------------------------------------------------------------------
set report_file [file rootname $out_file]_slew.rpt
set_max_transition 274 [current_design]
report_check_types -max_slew -violators > $report_file
set handle [open $report_file]
set lines [split [read $handle] \n]
close $handle
set pins {}
foreach line $lines {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
    lappend pins $pin
  }
}
puts "eco_detour: [llength $pins] pins over 95% of the slew limit at the slow corner"

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_centre $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

proc distance {x0 y0 x1 y1} {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc legalize_alone {block insts} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set step [expr {[info exists ::env(DETOUR_STEP)] ? $::env(DETOUR_STEP) : "move"}]

# ---------------------------------------------------------------------------
# LVT drivers, second step
# ---------------------------------------------------------------------------
if {$step eq "swap"} {
  set db [ord::get_db]
  set swapped {}
  foreach name $pins {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $object]]]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] || [lsearch -exact $swapped [$iterm getInst]] >= 0} {
        continue
      }
      set inst [$iterm getInst]
      set old [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential] || ![string match *_ASAP7_75t_R $old]} {
        puts "eco_detour: $name, driver [$inst getName] ($old) has no LVT twin to take"
        continue
      }
      set master [$db findMaster "[string range $old 0 end-1]L"]
      if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]
          || [pin_shapes $master] ne [pin_shapes [$inst getMaster]]} {
        puts "eco_detour: $name, driver [$inst getName] ($old) has no LVT twin of its footprint"
        continue
      }
      replace_cell [get_cells [$inst getName]] [get_lib_cells */[$master getName]]
      puts "eco_detour: [$inst getName] swaps $old to [$master getName] for $name"
      lappend swapped $inst
    }
  }
  set_max_transition 288 [current_design]
  report_check_types -max_slew -violators > [file rootname $out_file]_left.rpt
  set left 0
  set handle [open [file rootname $out_file]_left.rpt]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
      puts "eco_detour: $pin over the bar after the swaps, $slew ps"
      incr left
    }
  }
  close $handle
  puts "eco_detour: [llength $swapped] drivers swapped to LVT, $left pins over the 288 ps bar at the slow corner"
  write_db $out_file
  exit
}

# ---------------------------------------------------------------------------
# Buffers off the way
# ---------------------------------------------------------------------------
set moved {}
set nets {}
set homes [dict create]
set targets [dict create]
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net eq "NULL"} {
    continue
  }
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne ""
        && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [lsearch -exact $moved $buffer] >= 0 || [$buffer isFixed]} {
    continue
  }
  set input [[$buffer findITerm A] getNet]
  set from [net_driver_point $input]
  if {$from eq ""} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_centre $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set to_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set to_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set mid_x [expr {([lindex $from 0] + $to_x) / 2}]
  set mid_y [expr {([lindex $from 1] + $to_y) / 2}]
  set box [$buffer getBBox]
  set off [expr {abs(([$box xMin] + [$box xMax]) / 2 - $mid_x) + abs(([$box yMin] + [$box yMax]) / 2 - $mid_y)}]
  if {$off <= 20 * $dbu} {
    continue
  }
  dict set homes $buffer [list [$buffer getLocation] [$buffer getOrient]]
  dict set targets $buffer [list $mid_x $mid_y]
  $buffer setLocation [expr {$mid_x - [$box getDX] / 2}] [expr {$mid_y - [$box getDY] / 2}]
  lappend moved $buffer
  lappend nets [list $input $net]
}

# Trial legalization, with the fillers out: a move stands when the buffer
# ends at least 10 um from its own place and 10 um nearer its target.
# Every buffer then goes home, and only the standing ones move again.
set fillers {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
             DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
             FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
             DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
set standing {}
set standing_nets {}
if {[llength $moved] > 0} {
  remove_fillers
  legalize_alone $block $moved
  foreach buffer $moved pair $nets {
    lassign [dict get $homes $buffer] home orient
    lassign [dict get $targets $buffer] mid_x mid_y
    lassign [inst_centre $buffer] x y
    set box [$buffer getBBox]
    set home_x [expr {[lindex $home 0] + [$box getDX] / 2}]
    set home_y [expr {[lindex $home 1] + [$box getDY] / 2}]
    set shift [distance $x $y $home_x $home_y]
    set gain [expr {[distance $home_x $home_y $mid_x $mid_y] - [distance $x $y $mid_x $mid_y]}]
    set trial [$buffer getLocation]
    $buffer setLocation {*}$home
    $buffer setOrient $orient
    if {$shift >= 10 * $dbu && $gain >= 10 * $dbu} {
      puts [format "eco_detour: %s moves %.1f um, %.1f um nearer (%.1f, %.1f) between its driver and its loads" \
              [$buffer getName] [expr {$shift / double($dbu)}] [expr {$gain / double($dbu)}] \
              [expr {$mid_x / double($dbu)}] [expr {$mid_y / double($dbu)}]]
      lappend standing $buffer $trial
      lappend standing_nets {*}$pair
    } else {
      puts [format "eco_detour: %s stays, legalization left it %.1f um from its place and %.1f um nearer its target" \
              [$buffer getName] [expr {$shift / double($dbu)}] [expr {$gain / double($dbu)}]]
    }
  }
}

set candidates [llength $moved]
set moved {}
if {[llength $standing] > 0} {
  set_routing_layers -signal M2-M7 -clock M2-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M6-M7 0.0
  global_route -start_incremental
  foreach {buffer trial} $standing {
    $buffer setLocation {*}$trial
    lappend moved $buffer
  }
  legalize_alone $block $moved
  check_placement
  foreach inst $moved {
    set location [$inst getLocation]
    puts [format "eco_detour: %s legalized at (%.1f, %.1f)" [$inst getName] \
            [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  }
  foreach net [lsort -unique $standing_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_thread_count $threads
  detailed_route -output_drc [file rootname $out_file]_drc.rpt -droute_end_iter 15 -verbose 1
}
if {$candidates > 0} {
  filler_placement $fillers
  global_connect
  check_placement
}
puts "eco_detour: [llength $moved] buffers moved"
write_db $out_file
