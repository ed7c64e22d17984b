# ===========================================================================
# port_figures.tcl   Worst slack through each port of a session
# ===========================================================================

# One line for each port: name, direction, worst setup and hold slack of
# the paths through it, or - where none is timed.
proc port_figures {path} {
  set lines {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    set figures {}
    foreach property {slack_max slack_min} {
      set value [get_property $port $property]
      if {![string is double -strict $value] || abs($value) > 1e20} {
        set value -
      }
      lappend figures $value
    }
    lappend lines [join [list [get_full_name $port] $direction {*}$figures] "\t"]
  }
  set handle [open $path w]
  puts $handle [join [lsort $lines] "\n"]
  close $handle
}
