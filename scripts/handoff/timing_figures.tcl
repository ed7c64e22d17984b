# ===========================================================================
# timing_figures.tcl   Worst slack and timed endpoints of a session
# ===========================================================================

# Writes the timed endpoints with their worst setup and hold slack, the
# constraints as the timer holds them (write_sdc, in the units of sign-off's
# effective.sdc) and one summary line.
proc timing_figures {dump endpoints} {
  set setup_count 0
  set hold_count 0
  set handle [open $endpoints w]
  set lines {}
  foreach pin [sta::endpoints] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set timed_setup [string is double -strict $setup]
    set timed_hold [string is double -strict $hold]
    if {$timed_setup && abs($setup) > 1e20} {
      set timed_setup 0
    }
    if {$timed_hold && abs($hold) > 1e20} {
      set timed_hold 0
    }
    incr setup_count $timed_setup
    incr hold_count $timed_hold
    if {$timed_setup || $timed_hold} {
      lappend lines "[get_full_name $pin]\t[expr {$timed_setup ? $setup : {-}}]\t[expr {$timed_hold ? $hold : {-}}]"
    }
  }
  puts $handle [join [lsort $lines] "\n"]
  close $handle

  set_cmd_units -time ns -capacitance fF -resistance kohm
  write_sdc -no_timestamp -digits 6 $dump

  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "TIMING FIGURES setup_ps=%.3f hold_ps=%.3f setup_endpoints=%d hold_endpoints=%d" \
          $setup $hold $setup_count $hold_count]
}
