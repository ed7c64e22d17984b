# ===========================================================================
# characterize.tcl   Port timing of one level at one corner
# ===========================================================================

# Environment: VIEW_DESIGN, VIEW_NETLIST, VIEW_LIBS, VIEW_SPEF, VIEW_SDC (the
# level's functional constraints), VIEW_FREE (inputs held by case analysis
# in sign-off that the view still times, against clk_core), VIEW_DATA_DRIVERS
# and VIEW_CLOCK_DRIVERS (lists of a library cell and its input transition),
# VIEW_LOAD (fF) and its VIEW_LOAD_INDEX, VIEW_INPUTS (1 where the session
# also times the inputs), VIEW_OUTPUTS (0 where it times the inputs alone),
# VIEW_INPUT_LOAD (fF added at every data input), VIEW_CLOCK_LOAD (fF added
# at the clock pin), VIEW_POINT_BASE (number of
# the first data driver's point) and VIEW_OUT.
#
# The level is timed with every port delay at 0 against its clock, at each
# point of a grid of input drivers and clock pin drivers, at one output load.
# Each
# line of the output holds the slew and arrival at an input with the worst
# setup and hold slack through it, or the slack and slew of an output, at
# one point. timing_views.py turns the
# slacks into check constraints and clock-to-output delays.

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
# The session runs in sta, because openroad drops a net's parasitics when
# set_load changes the load of its port.
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_DESIGN)
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)

# The timer reduces a net's parasitics with the load of its port at the
# first timing query and keeps that reduction when set_load later changes
# the load, and it keeps a generated clock's insertion when the clock pin's
# driver changes (both seen here). Each load and clock driver therefore has
# a session of its own, and the load is set ahead of any query.
set_load $::env(VIEW_LOAD) [all_outputs]
if {$::env(VIEW_CLOCK_LOAD) > 0} {
  set_load -pin_load $::env(VIEW_CLOCK_LOAD) [get_ports clk_core]
}
if {$::env(VIEW_INPUT_LOAD) > 0} {
  set_load -pin_load $::env(VIEW_INPUT_LOAD) [lsearch -all -inline -not -exact [all_inputs] [get_ports clk_core]]
}

# ---------------------------------------------------------------------------
# Constraints without port delays, drivers or loads
# ---------------------------------------------------------------------------
# The level's constraints are sourced as sign-off reads them in functional
# mode, except that port delays, drivers, loads and the case analysis of
# the free inputs are left out. The clock of each port delay, the clocks'
# uncertainties and the global derates are kept for the conversion.
namespace eval ::view {
  variable port_clock {}
  variable uncertainty {}
  variable derate {}
  variable free $::env(VIEW_FREE)

  proc flags {arguments} {
    set clock ""
    set rest {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {$word in {-clock -reference_pin}} {
        incr index
        if {$word eq "-clock"} {
          set clock [lindex $arguments $index]
        }
        continue
      }
      lappend rest $word
    }
    return [list $clock [lindex $rest end]]
  }

  proc port_delay {direction arguments} {
    variable port_clock
    lassign [flags $arguments] clock ports
    if {$clock eq ""} {
      error "characterize: port delay without a clock: $arguments"
    }
    if {[string index $clock 0] eq "_"} {
      set clock [get_full_name $clock]
    }
    foreach port [get_ports $ports] {
      dict set port_clock [get_full_name $port] [list $direction $clock]
    }
  }

  proc case_analysis {arguments} {
    variable free
    set objects [lindex $arguments end]
    if {[llength $objects] > 0 && [sta::object_type [lindex $objects 0]] eq "Port"} {
      set held [lmap port $objects {expr {[get_full_name $port] in $free ? {} : $port}}]
      if {[llength [join $held]] == 0} {
        return
      }
    }
    uplevel 2 [linsert $arguments 0 ::view::original_set_case_analysis]
  }

  proc clock_uncertainty {arguments} {
    variable uncertainty
    set objects [lindex $arguments end]
    set value [lindex $arguments end-1]
    if {[llength $objects] == 1 && [sta::object_type $objects] eq "Clock"} {
      foreach check {setup hold} {
        if {"-$check" in $arguments} {
          dict set uncertainty [get_full_name $objects] $check $value
        }
      }
    }
    uplevel 2 [linsert $arguments 0 ::view::original_set_clock_uncertainty]
  }

  proc timing_derate {arguments} {
    variable derate
    if {"-cell_delay" in $arguments && [llength $arguments] == 3} {
      foreach type {early late} {
        if {"-$type" in $arguments} {
          dict set derate $type [lindex $arguments end]
        }
      }
    }
    uplevel 2 [linsert $arguments 0 ::view::original_set_timing_derate]
  }

  proc install {} {
    foreach name {set_input_delay set_output_delay set_driving_cell set_load set_case_analysis
                  set_clock_uncertainty set_timing_derate} {
      rename ::$name ::view::original_$name
    }
    proc ::set_input_delay args { ::view::port_delay input $args }
    proc ::set_output_delay args { ::view::port_delay output $args }
    proc ::set_driving_cell args {}
    proc ::set_load args {}
    proc ::set_case_analysis args { ::view::case_analysis $args }
    proc ::set_clock_uncertainty args { ::view::clock_uncertainty $args }
    proc ::set_timing_derate args { ::view::timing_derate $args }
  }

  proc remove {} {
    foreach name {set_input_delay set_output_delay set_driving_cell set_load set_case_analysis
                  set_clock_uncertainty set_timing_derate} {
      rename ::$name {}
      rename ::view::original_$name ::$name
    }
  }
}

set ::env(SIGNOFF_MODE) functional
set ::env(MNR_TIMING_VIEW) 1
::view::install
source $::env(VIEW_SDC)
::view::remove
set_propagated_clock [all_clocks]

foreach name $::view::free {
  if {![dict exists $::view::port_clock $name]} {
    dict set ::view::port_clock $name [list input clk_core]
  }
}
foreach type {early late} {
  if {![dict exists $::view::derate $type]} {
    error "characterize: no global $type cell derate in $::env(VIEW_SDC)"
  }
}

# Port delays of 0 against the port's clock. A port of a clock generated
# inside the level is timed against a virtual clock of the same period and
# uncertainty, as the level above sees it: a delay against the generated
# clock itself would count its insertion up to its source pin and a
# reconvergence credit on that path, both inside the level.
set data_inputs {}
set data_outputs {}
dict for {name entry} $::view::port_clock {
  lassign $entry direction clock
  if {[get_property [get_clocks $clock] is_generated]} {
    set virtual ${clock}_port
    if {[llength [get_clocks -quiet $virtual]] == 0} {
      set period [get_property [get_clocks $clock] period]
      create_clock -name $virtual -period $period -waveform [list 0 [expr {$period / 2.0}]]
      foreach check {setup hold} {
        if {[dict exists $::view::uncertainty $clock $check]} {
          set_clock_uncertainty -$check [dict get $::view::uncertainty $clock $check] [get_clocks $virtual]
          dict set ::view::uncertainty $virtual $check [dict get $::view::uncertainty $clock $check]
        }
      }
    }
    set clock $virtual
    dict set ::view::port_clock $name [list $direction $clock]
  }
  set port [get_ports $name]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $port
    lappend data_inputs $port
  } else {
    set_output_delay 0 -clock $clock $port
    lappend data_outputs $port
  }
}
set clock_port [get_ports clk_core]

# The view holds no arc from an input to an output. scan_en gates the
# quadrant's scan outputs, and with it free that path would count as the
# outputs' own.
set_false_path -from [all_inputs] -to [all_outputs]

# ---------------------------------------------------------------------------
# Header: clocks, conversion terms and port capacitances
# ---------------------------------------------------------------------------
set out [open $::env(VIEW_OUT) w]
puts $out [join [list derate [dict get $::view::derate early] [dict get $::view::derate late]] "\t"]
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set setup 0
  set hold 0
  if {[dict exists $::view::uncertainty $name setup]} {
    set setup [dict get $::view::uncertainty $name setup]
  }
  if {[dict exists $::view::uncertainty $name hold]} {
    set hold [dict get $::view::uncertainty $name hold]
  }
  puts $out [join [list clock $name [get_property $clock period] $setup $hold] "\t"]
}
puts $out [join [list grid [llength $::env(VIEW_DATA_DRIVERS)]] "\t"]

# Capacitance that each input presents: its net's pins and wire
proc net_capacitance {port} {
  sta::redirect_string_begin
  set net [get_nets -quiet [get_full_name $port]]
  if {[llength $net] != 1} {
    error "characterize: no net named after port [get_full_name $port]"
  }
  report_net -digits 5 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: *([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "characterize: no total capacitance in report_net of [get_full_name $port]:\n$text"
  }
  if {$high eq ""} {
    set high $low
  }
  return $high
}
foreach port [all_inputs] {
  puts $out [join [list cap [get_full_name $port] [net_capacitance $port]] "\t"]
}
foreach port [concat [all_inputs] [all_outputs]] {
  puts $out [join [list direction [get_full_name $port] [get_property $port direction]] "\t"]
}
dict for {name entry} $::view::port_clock {
  puts $out [join [list port $name {*}$entry] "\t"]
}

# ---------------------------------------------------------------------------
# Sweep
# ---------------------------------------------------------------------------
proc figure {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return -
  }
  return $value
}

# Arrival at a port: the driver's delay, read at the nearest load of the
# port's net, since the timer keeps it off the port itself
proc port_arrival {loads property} {
  set values {}
  foreach pin $loads {
    set value [figure $pin $property]
    if {$value ne "-"} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return -
  }
  return [tcl::mathfunc::min {*}$values]
}

proc net_loads {port} {
  return [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction == input"]
}

# Each point of the grid drives the inputs from a library cell (name and
# input transition), as the level above does, so that the timer models the
# port's net alike in both.
proc drive {ports driver} {
  lassign $driver cell transition
  set_driving_cell -lib_cell $cell -pin Y -input_transition_rise $transition \
    -input_transition_fall $transition $ports
}

set data_drivers $::env(VIEW_DATA_DRIVERS)
if {!$::env(VIEW_INPUTS)} {
  set data_drivers {}
}
set clock_loads [net_loads $clock_port]
set read_inputs {}
foreach port $data_inputs {
  set loads [net_loads $port]
  if {[llength $loads] == 0} {
    # An input that nothing reads gets no arc.
    puts $out [join [list unread [get_full_name $port]] "\t"]
    continue
  }
  set input_loads([get_full_name $port]) $loads
  lappend read_inputs $port
}
set data_inputs $read_inputs
set arrivals {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}

set outputs $::env(VIEW_OUTPUTS)
if {!$outputs} {
  set data_outputs {}
}
set clock_index $::env(VIEW_CLOCK_INDEX)
foreach clock_driver $::env(VIEW_CLOCK_DRIVERS) {
  drive $clock_port $clock_driver
  set values [list [figure $clock_port slew_max_rise] [figure $clock_port slew_max_fall]]
  foreach property $arrivals {
    lappend values [port_arrival $clock_loads $property]
  }
  if {$outputs} {
    puts $out [join [list clock_pin $clock_index {*}$values] "\t"]
  }

  foreach port $data_outputs {
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall
                      slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      lappend values [figure $port $property]
    }
    puts $out [join [list out [get_full_name $port] $clock_index $::env(VIEW_LOAD_INDEX) {*}$values] "\t"]
  }

  set point $::env(VIEW_POINT_BASE)
  foreach data_driver $data_drivers {
    drive $data_inputs $data_driver
    foreach port $data_inputs {
      set name [get_full_name $port]
      set values [list [figure $port slew_max_rise] [figure $port slew_max_fall]]
      foreach property $arrivals {
        lappend values [port_arrival $input_loads($name) $property]
      }
      foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend values [figure $port $property]
      }
      puts $out [join [list in $name $clock_index $point {*}$values] "\t"]
    }
    incr point
  }

  # Insertion delay to the level's registers, for the clock pin's own arcs
  set tree {}
  foreach edge {rise fall} {
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins] {
      lappend early [figure $pin arrival_min_$edge]
      lappend late [figure $pin arrival_max_$edge]
    }
    set early [lsearch -all -inline -not -exact $early -]
    set late [lsearch -all -inline -not -exact $late -]
    if {[llength $early] == 0 || [llength $late] == 0} {
      error "characterize: no register clock pin has a $edge arrival"
    }
    lappend tree [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
  }
  if {$outputs} {
    puts $out [join [list tree $clock_index {*}$tree] "\t"]
  }
  incr clock_index
}
close $out
puts "CHARACTERIZE DONE"
