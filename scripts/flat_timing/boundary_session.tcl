# ===========================================================================
# boundary_session.tcl   Tile boundary paths, by view or flat
# ===========================================================================

# Run by boundary_compare.py, which sets the BOUNDARY_* variables. Times are
# in ps, and the results file has one tab-separated record a line.

suppress_msg 1212
set results [open $::env(BOUNDARY_RESULTS) w]
set tiles $::env(BOUNDARY_TILES)
set flat [expr {$::env(BOUNDARY_KIND) eq "flat"}]

proc record {args} {
  global results
  puts $results [join $args "\t"]
  flush $results
}

proc ui_time {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------
foreach library $::env(BOUNDARY_LIBS) {
  read_liberty $library
}

# By view, mnr_tile is a Liberty cell. Flat, the tile netlist is read once
# and linked as the module mnr_tile under all eight tile instances.
if {$flat} {
  read_verilog $::env(BOUNDARY_TILE_NETLIST)
} else {
  read_liberty $::env(BOUNDARY_TILE_VIEW)
}
read_verilog $::env(BOUNDARY_QUAD_NETLIST)
link_design mnr_quad

# Black boxes and tile instances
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
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "mnr_tile"
      || [get_property $cell is_hierarchical] != $flat} {
    error "boundary_session: $tile is not an instance of mnr_tile by $::env(BOUNDARY_KIND)"
  }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
read_spef $::env(BOUNDARY_QUAD_SPEF)
if {$flat} {
  foreach tile $tiles {
    read_spef -path $tile $::env(BOUNDARY_TILE_SPEF)
  }
}

# ---------------------------------------------------------------------------
# Constraints of the mode
# ---------------------------------------------------------------------------
if {$::env(BOUNDARY_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(BOUNDARY_SDC)
if {$::env(BOUNDARY_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# In shift scan_en holds the clk_axi gate open through its test enable, and
# the gate's test enable is set to 0, as in flat_session.tcl.
if {$::env(SIGNOFF_MODE) eq "scan_shift"} {
  set_case_analysis 0 [mnr_find pins u_clock_reset/u_axi_gate/u_cell/SE]
}

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------
# Output pins without a net or without a load carry no wire and are not
# counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      error "boundary_session: unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $port]
  } else {
    set net [$pin net]
  }
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $pins] + [llength $ports] >= 2} {
    lappend missing $name
  }
}
record unannotated [llength $missing] {*}[lrange $missing 0 9]

# ---------------------------------------------------------------------------
# Path figures
# ---------------------------------------------------------------------------
sta::set_report_path_format full_clock_expanded
close [open $::env(BOUNDARY_REPORT) w]

# Each path's report goes to the paths file. The path end object holds no
# uncertainty, so it is read from the report, and a check without the
# line has none. The report is taken by redirection, since
# with_output_to_variable runs its body where the path end is not seen.
proc path_figures {label path_end} {
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]
  set report [open $::env(BOUNDARY_REPORT) a]
  puts $report "=== $label\n$text"
  close $report

  if {![regexp -line {^[ \t]+-?[0-9.]+[ \t]+slack \(} $text]} {
    error "boundary_session: no slack line in the report of [get_full_name [$path_end pin]]"
  }
  set uncertainty 0.00
  set pattern {^[ \t]*(-?[0-9.]+)[ \t]+-?[0-9.]+[ \t]+clock uncertainty[ \t]*$}
  if {[regexp -line $pattern $text -> value]} {
    set uncertainty [format %.2f [expr {abs($value)}]]
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [$path_end pin]]
  return [list [ui_time [$path_end slack]] $uncertainty $start $end]
}

proc object_of {name} {
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] != 1} {
    error "boundary_session: $name is not one pin or port"
  }
  return $object
}

# ---------------------------------------------------------------------------
# Pin groups of the tiles
# ---------------------------------------------------------------------------
# A group is a port bus or single port of mnr_tile by its base name, as
# north_in[*] or scan_en. The view lists the supply pins of the tile's LEF
# as well, and they are left out with clk_core. The groups are recorded by
# view and flat alike, so that a view out of step with the netlist shows.
proc pin_groups {tile} {
  set groups [dict create]
  foreach pin [get_pins $tile/*] {
    set name [string range [get_full_name $pin] [string length $tile/] end]
    if {$name eq "clk_core" || $name in $::env(BOUNDARY_SUPPLIES)} {
      continue
    }
    regsub {\[[0-9]+\]$} $name {[*]} group
    dict lappend groups $group $pin
  }
  return $groups
}

foreach tile $tiles {
  set groups($tile) [pin_groups $tile]
  dict for {group pins} $groups($tile) {
    record group $tile $group {*}[lmap pin $pins {get_full_name $pin}]
    foreach pin $pins {
      set is_data([get_full_name $pin]) 1
    }
  }
}

# ---------------------------------------------------------------------------
# View: worst paths through the tiles' data pins
# ---------------------------------------------------------------------------
# The crossed pins are those of the path's data part, in path order; the
# timer lists a path's pins from the end.
proc crossed_pins {path_end} {
  global is_data
  set crossed {}
  foreach pin [lreverse [[$path_end path] pins]] {
    set name [get_full_name $pin]
    if {[info exists is_data($name)] && $name ni $crossed} {
      lappend crossed $name
    }
  }
  return $crossed
}

if {!$flat} {
  set data_pins {}
  foreach tile $tiles {
    dict for {group pins} $groups($tile) {
      lappend data_pins {*}$pins
    }
  }

  foreach {side min_max} {setup max hold min} {
    # Worst paths of each check
    set ends [find_timing_paths -through $data_pins -path_delay $min_max \
                -group_path_count $::env(BOUNDARY_PATHS) -endpoint_path_count 1 -sort_by_slack]
    set index 0
    foreach path_end [lrange $ends 0 [expr {$::env(BOUNDARY_PATHS) - 1}]] {
      incr index
      record path $side $index {*}[path_figures "$side $index" $path_end] \
        {*}[crossed_pins $path_end]
    }
    record paths $side $index

    # Worst path of each pin group
    set count 0
    foreach tile $tiles {
      dict for {group pins} $groups($tile) {
        set ends [find_timing_paths -through $pins -path_delay $min_max \
                    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        incr count
        if {[llength $ends]} {
          set path_end [lindex $ends 0]
          record group_path $side $tile $group \
            {*}[path_figures "$side $tile $group" $path_end] {*}[crossed_pins $path_end]
        } else {
          record group_path $side $tile $group none
        }
      }
    }
    record group_paths $side $count
  }
}

# ---------------------------------------------------------------------------
# Flat: the same paths through the hierarchical pins
# ---------------------------------------------------------------------------
# The timer finds no path through two hierarchical pins on one wire, as
# from one tile straight into the next. The first of them is then taken
# at its driver inside its tile, which every path through it passes.
proc leaf_drivers {pin} {
  set drivers {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] && [$other is_driver]} {
      lappend drivers $other
    }
  }
  $iterator finish
  return $drivers
}

# A path query is 'path check index from to pin...', with '-' for a side
# that lies inside a tile. A group query is 'group check index pin...' and
# asks for any path through one of the pins. The path ends of a search
# are freed by the next, so each is recorded at once.
if {$flat} {
  set queries [open $::env(BOUNDARY_QUERIES)]
  while {[gets $queries line] >= 0} {
    if {$line eq ""} {
      continue
    }
    set fields [split $line "\t"]
    lassign $fields kind side index
    set arguments {}
    if {$kind eq "group" && [llength $fields] >= 4} {
      lappend arguments -through [lmap name [lrange $fields 3 end] {object_of $name}]
    } elseif {$kind eq "path" && [llength $fields] >= 6} {
      lassign [lrange $fields 3 4] from to

      # Quadrant side and tile pins
      if {$from ne "-"} {
        lappend arguments -from [object_of $from]
      }
      set through [lmap name [lrange $fields 5 end] {object_of $name}]
      for {set i 0} {$i < [llength $through] - 1} {incr i} {
        set driver [leaf_drivers [lindex $through $i]]
        if {[llength $driver] == 1 && $driver eq [leaf_drivers [lindex $through $i+1]]} {
          record driver $side $index [get_full_name [lindex $through $i]] [get_full_name $driver]
          lset through $i $driver
        }
      }
      foreach pin $through {
        lappend arguments -through $pin
      }
      if {$to ne "-"} {
        lappend arguments -to [object_of $to]
      }
    } else {
      error "boundary_session: unparsed query '$line'"
    }

    # Worst path of the same check
    set min_max [dict get {setup max hold min} $side]
    set ends [find_timing_paths {*}$arguments -path_delay $min_max \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      record match $side $index {*}[path_figures "$side $index" [lindex $ends 0]]
    } else {
      record match $side $index none
    }
  }
  close $queries
}

record done 1
close $results
puts "BOUNDARY SESSION DONE"
