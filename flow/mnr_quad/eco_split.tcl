# ===========================================================================
# eco_split.tcl   Buffers that split long nets, after the detour
# ===========================================================================
# Two cases remain on run 53 after the detour and driver steps. A clock
# buffer of a register group's tree stood 47 um below seven of its
# registers, and their clock pins read 75.8 ps of slew at TT against 60.
# The detour's route also took a long net beside the moved buffers round
# them, and its load reached 294.4 ps at SS against the 288 ps bar. Moving
# a driver shortens one net and lengthens another, so each such net gets a
# new buffer instead: beside the far registers of a clock net, and at the
# legal place that halves a data net best.
#
# SPLIT_STEP=clock (TT) lists the clock pins of standard-cell registers
# over the 60 ps clock slew limit. The macros' clock pins keep their own
# balance and are left alone. SPLIT_STEP=insert (SS) adds the buffers,
# legalizes them alone and routes their nets.

set step $::env(SPLIT_STEP)
set out_file $::env(SPLIT_OUT)
source [file join [file dirname [info script]] trim_load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc violators {report_file} {
  report_check_types -max_slew -violators > $report_file
  set handle [open $report_file]
  set found {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend found $pin
    }
  }
  close $handle
  return $found
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {x0 y0 x1 y1} {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

proc sta_pins {names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins $name]
  }
  return $pins
}

proc db_iterm {name} {
  set pins [sta_pins [list $name]]
  if {[llength $pins] != 1} {
    error "split: no single pin $name"
  }
  return [sta::sta_to_db_pin [lindex $pins 0]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ---------------------------------------------------------------------------
# Clock pins near the limit, typical corner
# ---------------------------------------------------------------------------
if {$step eq "clock"} {
  set_max_transition 60 [current_design]
  set handle [open $out_file w]
  foreach name [violators [file rootname $out_file].rpt] {
    set iterm [db_iterm $name]
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$master isSequential] && ![$master isBlock]} {
      puts $handle $name
    }
  }
  close $handle
  exit
}

# ---------------------------------------------------------------------------
# Data pins near the bar, slow corner
# ---------------------------------------------------------------------------
set_max_transition 274 [current_design]
set data_pins [violators [file rootname $out_file]_slew.rpt]
set handle [open $::env(SPLIT_CLOCK_PINS)]
set clock_pins [split [string trim [read $handle]] \n]
close $handle
puts "split: [llength $clock_pins] clock pins over 60 ps at TT, [llength $data_pins] pins over 274 ps at SS"

set fillers {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
             DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
             FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
             DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
if {[llength $clock_pins] + [llength $data_pins] == 0} {
  write_db $out_file
  exit
}
remove_fillers
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6-M7 0.0
global_route -start_incremental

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

set added {}
set nets {}
set index 0

# Far registers of a clock net get their own buffer at their centre
set groups [dict create]
foreach name $clock_pins {
  dict lappend groups [[db_iterm $name] getNet] $name
}
dict for {net names} $groups {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts "split: [$net getName] has no buffer for a driver"
    continue
  }
  lassign [pin_centre $driver] driver_x driver_y
  set xs {}
  set ys {}
  foreach name $names {
    lassign [pin_centre [db_iterm $name]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [$net getName]] \
    -load_pins [sta_pins $names] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name split_clock_$index -net_name split_clock_net_$index]]
  legalize_alone $block [list $inst]
  lassign [inst_centre $inst] new_x new_y
  puts [format "split: %s drives %d registers of %s, %.1f um from its driver, at (%.1f, %.1f)" [$inst getName] \
          [llength $names] [$net getName] [expr {[distance $driver_x $driver_y $x $y] / double($dbu)}] \
          [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}]]
  lappend added $inst
  lappend nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
  incr index
}

# Long data nets: the new buffer, a twin of the driver, goes to the legal
# place nearest the midpoint or either corner of the net's L that leaves
# the longer half shortest.
foreach pin_name $data_pins {
  set load [db_iterm $pin_name]
  set net [$load getNet]
  set driver [net_driver $net]
  if {$driver eq "" || [lsearch -exact $nets $net] >= 0} {
    continue
  }
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts "split: $pin_name has no buffer for a driver"
    continue
  }
  lassign [pin_centre $driver] driver_x driver_y
  lassign [pin_centre $load] load_x load_y
  set master [[$driver getInst] getMaster]
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell [get_lib_cells */[$master getName]] \
    -net [get_nets [$net getName]] \
    -location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]] \
    -buffer_name split_$index -net_name split_net_$index]]
  set best ""
  foreach point [list [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]] \
                   [list $driver_x $load_y] [list $load_x $driver_y]] {
    lassign $point x y
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
    legalize_alone $block [list $inst]
    lassign [inst_centre $inst] new_x new_y
    set longer [expr {max([distance $driver_x $driver_y $new_x $new_y], [distance $new_x $new_y $load_x $load_y])}]
    if {$best eq "" || $longer < [lindex $best 0]} {
      set best [list $longer [$inst getLocation]]
    }
  }
  $inst setLocation {*}[lindex $best 1]
  lassign [inst_centre $inst] new_x new_y
  puts [format "split: %s for %s, %.1f um from (%.1f, %.1f), at (%.1f, %.1f), longer half %.1f um" [$inst getName] $pin_name \
          [expr {[distance $driver_x $driver_y $load_x $load_y] / double($dbu)}] \
          [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}] \
          [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] [expr {[lindex $best 0] / double($dbu)}]]
  lappend added $inst
  lappend nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
  incr index
}

# Route the split nets
check_placement
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set_thread_count $::env(SPLIT_THREADS)
detailed_route -output_drc [file rootname $out_file]_drc.rpt -droute_end_iter 15 -verbose 1
filler_placement $fillers
global_connect
check_placement
puts "split: [llength $added] buffers added"
write_db $out_file
