# ===========================================================================
# flat_session.tcl   Flat sta session of one mode and corner
# ===========================================================================

# Run by flat_timing.py, which sets the FLAT_* variables. Times are in ps.

suppress_msg 1212
set flat_results [open $::env(FLAT_RESULTS) w]
set flat_report $::env(FLAT_REPORT)
set flat_tiles $::env(FLAT_TILES)

proc record {args} {
  global flat_results
  puts $flat_results [join $args " "]
  flush $flat_results
}

proc ui_time {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# The tile netlist is read once and linked as the module mnr_tile under
# all eight tile instances of the quadrant netlist.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_QUAD_NETLIST)
link_design mnr_quad

# A module or cell that the libraries lack becomes a black box without
# timing arcs, so any black box other than a tap, filler or decap stops
# the run.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  set master [get_property $cell ref_name]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend unlinked "[get_full_name $cell]($master)"
  }
}
record unlinked [llength $unlinked] {*}[lrange $unlinked 0 9]
foreach tile $flat_tiles {
  set cell [get_cells -quiet $tile]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "mnr_tile"} {
    error "flat_session: $tile is not a hierarchical instance of mnr_tile"
  }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
read_spef $::env(FLAT_QUAD_SPEF)
foreach tile $flat_tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# ---------------------------------------------------------------------------
# Constraints of the mode
# ---------------------------------------------------------------------------
# Before a clock tree exists at both levels the clocks stay ideal; a
# propagated clock would then read an unbuffered clock net.
if {$::env(FLAT_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# In shift, scan_en holds the clk_axi gate open through its test enable,
# and the timer then passes no clock edge through the gate: clk_axi lost
# the latency of the pads ahead of the gate and read 670 ps of hold misses
# on run 29. The test enable is set to 0 in this session instead, which
# leaves the gate's clock arcs as they are in shift.
if {$::env(SIGNOFF_MODE) eq "scan_shift"} {
  set_case_analysis 0 [mnr_find pins u_clock_reset/u_axi_gate/u_cell/SE]
}
record clocks {*}[lmap clock [all_clocks] {get_name $clock}]

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------
# Output pins without a net or without a load (the tree's dummy loads)
# are listed by the timer as unannotated drivers, but carry no wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set floating 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      error "flat_session: unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $port]
  } else {
    set net [$pin net]
  }
  if {$net eq "NULL" || $net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    incr floating
  } else {
    lappend missing $name
  }
}
record unannotated [llength $missing] {*}[lrange $missing 0 9]
record floating_outputs $floating

# ---------------------------------------------------------------------------
# Whole design
# ---------------------------------------------------------------------------
foreach {side min_max} {setup max hold min} {
  record ${side}_wns [format %.2f [worst_slack -$min_max]]
  record ${side}_tns [format %.2f [total_negative_slack -$min_max]]
  record ${side}_violations [sta::endpoint_violation_count $min_max]
}

set report [open $flat_report w]
puts $report "Flat timing, mode $::env(SIGNOFF_MODE), corner $::env(FLAT_CORNER)"
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 2 >> $flat_report
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 2 >> $flat_report

# ---------------------------------------------------------------------------
# Paths crossing a tile boundary
# ---------------------------------------------------------------------------
proc path_line {path_end} {
  set path [$path_end path]
  set start [get_full_name [[$path start_path] pin]]
  set end [get_full_name [$path_end pin]]
  return "[ui_time [$path_end slack]] $start $end"
}

set boundary [get_pins [lmap tile $flat_tiles {string cat $tile /*}]]
foreach {side min_max} {setup max hold min} {
  set ends [find_timing_paths -through $boundary -path_delay $min_max \
              -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $ends 0 4] {
    record cross_$side {*}[path_line $path_end]
  }
  if {[llength $ends]} {
    report_checks -through $boundary -path_delay $min_max -fields {slew cap} -digits 2 >> $flat_report
  }
}

# ---------------------------------------------------------------------------
# Each tile copy
# ---------------------------------------------------------------------------
# Inside: endpoints in the copy, from its own registers or from outside.
# Boundary: paths through its ports, in either direction.
set inside {}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set slash [string first / $name]
  if {$slash < 0} {
    continue
  }
  set owner [string range $name 0 [expr {$slash - 1}]]
  if {$owner in $flat_tiles} {
    foreach {side property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {$slack eq "INF" || $slack eq ""} {
        continue
      }
      if {![dict exists $inside $owner $side] || $slack < [dict get $inside $owner $side]} {
        dict set inside $owner $side $slack
      }
    }
  }
}
foreach tile $flat_tiles {
  set values {}
  foreach {side min_max} {setup max hold min} {
    if {[dict exists $inside $tile $side]} {
      lappend values [format %.2f [dict get $inside $tile $side]]
    } else {
      lappend values none
    }
    set ends [find_timing_paths -through [get_pins $tile/*] -path_delay $min_max \
                -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
      lappend values [ui_time [[lindex $ends 0] slack]]
    } else {
      lappend values none
    }
  }
  record copy $tile {*}$values
}

# ---------------------------------------------------------------------------
# Clock arrival at the registers of each level
# ---------------------------------------------------------------------------
# The rising-edge arrival at each register clock pin, from the clk_core
# port through the top's tree and, for tile registers, the tile's own.
if {$::env(FLAT_CLOCKS)} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} {
      continue
    }
    set name [get_full_name $pin]
    set owner top
    set slash [string first / $name]
    if {$slash >= 0 && [string range $name 0 [expr {$slash - 1}]] in $flat_tiles} {
      set owner [string range $name 0 [expr {$slash - 1}]]
    }
    dict lappend arrivals $owner [expr {([$late arrival] + [$early arrival]) / 2.0}]
  }
  dict for {owner times} $arrivals {
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    record latency $owner [llength $sorted] [ui_time [lindex $sorted 0]] [ui_time $mean] [ui_time [lindex $sorted end]]
  }
}

record done 1
close $flat_results
puts "FLAT SESSION DONE"
