# ===========================================================================
# integration_sdc.tcl   Stand-alone SDC of one level and mode
# ===========================================================================

# Environment: SDC_DESIGN, SDC_ODB, SDC_LIBS, SDC_SPEF, SDC_INPUT (the
# mode's constraints file), SIGNOFF_MODE, and SDC_OUT, SDC_DUMP and
# SDC_ENDPOINTS for the results.
#
# The project's constraints are sourced as sign-off reads them, and each
# SDC command that they execute is written out with its arguments resolved
# to names and numbers and with the comment above it in the source. The
# timer's own dump of the constraints (write_sdc) and the timed endpoints
# are written too, so that a session on the written file alone can be
# compared with this one.

set design $::env(SDC_DESIGN)

# The routed database, read as sign-off reads it: the mean clock arrival
# leaves out the clock pins of hardened blocks, which only the database
# marks as blocks.
foreach library $::env(SDC_LIBS) {
  read_liberty $library
}
read_db $::env(SDC_ODB)

# ---------------------------------------------------------------------------
# Recorder
# ---------------------------------------------------------------------------
namespace eval ::recorder {
  variable commands {}
  variable sources {}

  # Every command that sets a constraint. One that is run but not wrapped
  # still shows, as a difference between the two write_sdc dumps.
  variable wrapped {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
    set_sense set_timing_derate set_case_analysis set_logic_zero set_logic_one
    set_logic_dc set_driving_cell set_drive set_input_transition set_load
    set_fanout_load set_max_transition set_max_capacitance set_max_fanout
    set_min_capacitance set_input_delay set_output_delay set_max_delay
    set_min_delay set_false_path set_multicycle_path set_disable_timing
    set_max_time_borrow set_data_check set_clock_gating_check
    set_wire_load_model set_operating_conditions set_resistance
    set_port_fanout_number set_ideal_network set_ideal_latency
    set_ideal_transition set_min_pulse_width set_max_area set_units
  }

  # Commands that take a constraint back would need a replay of their own.
  variable refused {
    unset_case_analysis unset_clock_latency unset_clock_uncertainty
    unset_input_delay unset_output_delay unset_path_exceptions
    unset_disable_timing unset_timing_derate reset_path delete_clock
    delete_generated_clock remove_clock_groups
  }

  proc install {} {
    variable wrapped
    variable refused
    foreach name $wrapped {
      if {[info commands ::$name] eq ""} {
        continue
      }
      rename ::$name ::recorder::original_$name
      proc ::$name args [format {
        ::recorder::note %1$s $args
        uplevel 1 [linsert $args 0 ::recorder::original_%1$s]
      } $name]
    }
    foreach name $refused {
      if {[info commands ::$name] eq ""} {
        continue
      }
      rename ::$name ::recorder::original_$name
      proc ::$name args [list error "integration_sdc: $name cannot be recorded"]
    }
  }

  # Source file and line of the SDC command, outside any procedure
  proc caller {} {
    for {set level 2} {$level < [info frame]} {incr level} {
      set frame [info frame -$level]
      if {[dict exists $frame file] && [string match *.sdc [dict get $frame file]]} {
        return [list [dict get $frame file] [dict get $frame line]]
      }
    }
    error "integration_sdc: no source line for an SDC command"
  }

  proc note {name arguments} {
    variable commands
    set words [list $name]
    foreach argument $arguments {
      lappend words [text $argument]
    }
    lappend commands [list [caller] [join $words " "]]
  }

  # -------------------------------------------------------------------------
  # Arguments as text
  # -------------------------------------------------------------------------
  proc is_object {word} {
    return [regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $word]
  }

  proc text {argument} {
    if {$argument eq [current_design]} {
      return {[current_design]}
    }
    if {[llength $argument] > 0 && [string index $argument 0] eq "_"} {
      set all_objects 1
      foreach word $argument {
        if {![is_object $word]} {
          set all_objects 0
          break
        }
      }
      if {$all_objects} {
        return [objects $argument]
      }
    }
    if {[regexp {^[-A-Za-z0-9_.+]+$} $argument]} {
      return $argument
    }
    return "{$argument}"
  }

  proc objects {list} {
    set type [sta::object_type [lindex $list 0]]
    set names {}
    foreach object $list {
      if {[sta::object_type $object] ne $type} {
        error "integration_sdc: mixed object list ($type, [sta::object_type $object])"
      }
      switch $type {
        Port - Pin - Instance - Net - Clock {
          lappend names [get_full_name $object]
        }
        LibertyCell {
          lappend names "*/[get_name $object]"
        }
        default {
          error "integration_sdc: no text form for a $type"
        }
      }
    }
    switch $type {
      Port        { return "\[get_ports {[join [buses $names] { }]}\]" }
      Pin         { return "\[get_pins {[join $names { }]}\]" }
      Instance    { return "\[get_cells {[join $names { }]}\]" }
      Net         { return "\[get_nets {[join $names { }]}\]" }
      Clock       { return "\[get_clocks {[join $names { }]}\]" }
      LibertyCell { return "\[get_lib_cells {[join $names { }]}\]" }
    }
  }

  # Port names, with each whole bus written as NAME[*]
  proc buses {names} {
    set members {}
    foreach name $names {
      if {[regexp {^(.+)\[[0-9]+\]$} $name -> base]} {
        dict lappend members $base $name
      }
    }
    set written {}
    set result {}
    foreach name $names {
      if {![regexp {^(.+)\[[0-9]+\]$} $name -> base]} {
        lappend result $name
        continue
      }
      set bus [get_ports -quiet "$base\[*\]"]
      if {[llength $bus] == [llength [dict get $members $base]]} {
        if {$base ni $written} {
          lappend result "$base\[*\]"
          lappend written $base
        }
      } else {
        lappend result $name
      }
    }
    return $result
  }

  # -------------------------------------------------------------------------
  # Comments from the source
  # -------------------------------------------------------------------------
  # The comment of a command is the nearest comment block above it with
  # only code between the two, and no blank line.
  proc comment {file line} {
    variable sources
    if {![dict exists $sources $file]} {
      set handle [open $file]
      dict set sources $file [split [read $handle] "\n"]
      close $handle
    }
    set lines [dict get $sources $file]
    set index [expr {$line - 2}]
    while {$index >= 0} {
      set content [string trim [lindex $lines $index]]
      if {$content eq "" || [string index $content 0] eq "#"} {
        break
      }
      incr index -1
    }
    if {$index < 0 || [string trim [lindex $lines $index]] eq ""} {
      return {}
    }
    set end $index
    while {$index >= 0 && [string index [string trim [lindex $lines $index]] 0] eq "#"} {
      incr index -1
    }
    set block {}
    foreach text [lrange $lines [expr {$index + 1}] $end] {
      # The banner of each constraints file stays with that file.
      if {[regexp {^# =+$} [string trim $text]] || [regexp {\.sdc\s} $text]} {
        continue
      }
      lappend block [string trim $text]
    }
    return [list "$file:[expr {$index + 1}]" $block]
  }

  proc write {path} {
    variable commands
    set handle [open $path w]
    set shown {}
    set previous ""
    foreach entry $commands {
      lassign $entry place command note
      if {$place eq ""} {
        set key $note
        set block [list "# $note"]
      } else {
        lassign [comment {*}$place] key block
      }
      if {$key ne "" && $key ni $shown} {
        lappend shown $key
        puts $handle ""
        puts $handle [join $block "\n"]
      } elseif {$key eq "" && $previous ne ""} {
        puts $handle ""
      }
      set previous $key
      puts $handle $command
    }
    close $handle
  }
}

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------
::recorder::install

# Sign-off times the routed layout with its clock tree built, so the port
# budgets take their reference from the propagated clocks.
set ::clock_tree_built 1
read_spef $::env(SDC_SPEF)
source $::env(SDC_INPUT)

# Sign-off propagates every clock of the routed layout.
lappend ::recorder::commands [list {} "set_propagated_clock \[all_clocks\]" \
  "The layout is routed, so every clock is propagated."]
::recorder::original_set_propagated_clock [all_clocks]

::recorder::write $::env(SDC_OUT)

source [file join [file dirname [info script]] timing_figures.tcl]
timing_figures $::env(SDC_DUMP) $::env(SDC_ENDPOINTS)
puts "INTEGRATION SDC DONE"
