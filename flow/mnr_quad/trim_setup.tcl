# ===========================================================================
# trim_setup.tcl   LVT twins of buffers on paths short of setup, one corner
# ===========================================================================
# Hold repair builds chains of RVT buffers on some paths that are long at
# the fast corner and short at the slow one. On run 42 one scan path from
# scan_in_east[3] into tile E0 ran through five of them and missed setup
# at SS by 0.97 ps with +37 ps of hold at FF. Such a path keeps its hold
# with one or two of those buffers on their LVT twins, which share the
# footprint and the pins, so the routing stays as it is.
#
# TRIM_TASK choose (at SS): for each endpoint listed in TRIM_ENDS, while
# its worst setup path is under TRIM_SETUP_MARGIN ps, the RVT buffer or
# inverter on that path whose LVT twin gains the most slack (each tried in
# the timer) goes to its twin; at
# most TRIM_SETUP_STEPS swaps an endpoint. Lines "setup <instance>
# <LVT master> <endpoint> <timer name>" go to TRIM_OUT.
# TRIM_TASK check (at TRIM_CORNER, in TRIM_MODE): the swaps of TRIM_SWAPS are
# made, and each swapped instance's worst hold path through its output
# gives a line "hold <instance> <slack ps> <endpoint>" in TRIM_OUT.
# One endpoint or one instance at a time, so memory stays bounded.

source [file join [file dirname [info script]] trim_load.tcl]

proc ps {time} {
  format %.2f [sta::time_sta_ui $time]
}

set task $::env(TRIM_TASK)
set out [open $::env(TRIM_OUT) w]
set db [ord::get_db]
set block [ord::get_db_block]

# Swappable: a combinational RVT buffer or inverter with an LVT twin
proc lvt_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isSequential] || [$master isBlock] || ![regexp {^(BUF|HB[0-9]|INV)[A-Za-z0-9]*_ASAP7_75t_R$} $name]} {
    return ""
  }
  set twin "[string range $name 0 end-1]L"
  if {[$::db findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Worst path to one endpoint pin: its slack and the instances that drive
# along it
proc worst_to {pin side} {
  set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  set drivers {}
  foreach step [[$end path] pins] {
    if {[$step is_driver] && ![$step is_top_level_port]} {
      lappend drivers [$step instance]
    }
  }
  list [$end slack] $drivers
}

if {$task eq "choose"} {
  set margin [expr {$::env(TRIM_SETUP_MARGIN) * 1e-12}]
  set limit $::env(TRIM_SETUP_STEPS)
  set handle [open $::env(TRIM_ENDS)]
  set names [lsearch -all -inline -not [split [read $handle] \n] ""]
  close $handle
  set swapped [dict create]
  set sta_names [dict create]
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "trim_setup: no endpoint $name"
    }
    set steps 0
    while {1} {
      set found [worst_to $pin max]
      if {$found eq ""} {
        error "trim_setup: no setup path to $name"
      }
      lassign $found slack drivers
      if {$slack >= $margin || $steps >= $limit} {
        break
      }
      # Each candidate on the path is tried on its twin, and the one that
      # gains the most is kept.
      set best ""
      set best_slack $slack
      foreach sta_inst $drivers {
        set inst [sta::sta_to_db_inst $sta_inst]
        set twin [lvt_twin $inst]
        if {$twin eq "" || [dict exists $swapped [$inst getName]]} {
          continue
        }
        set master [$inst getMaster]
        $inst swapMaster [$db findMaster $twin]
        set trial [lindex [worst_to $pin max] 0]
        $inst swapMaster $master
        if {$trial > $best_slack} {
          set best $inst
          set best_slack $trial
          dict set sta_names $inst [get_full_name $sta_inst]
        }
      }
      if {$best eq ""} {
        break
      }
      set twin [lvt_twin $best]
      $best swapMaster [$db findMaster $twin]
      dict set swapped [$best getName] 1
      incr steps
      puts $out [join [list setup [$best getName] $twin $name [dict get $sta_names $best]] \t]
    }
    puts [format "trim_setup: %s setup %s ps after %d swaps" $name [ps $slack] $steps]
    puts $out [join [list end $name [ps $slack] $steps] \t]
  }
} elseif {$task eq "check"} {
  set handle [open $::env(TRIM_SWAPS)]
  set lines [lsearch -all -inline -not [split [read $handle] \n] ""]
  close $handle
  set insts {}
  foreach line $lines {
    lassign [split $line \t] kind name twin endpoint sta_name
    if {$kind ne "setup"} {
      continue
    }
    set inst [$block findInst $name]
    set sta_inst [sta::find_instance $sta_name]
    if {$inst eq "NULL" || $sta_inst eq "NULL"} {
      error "trim_setup: no instance $name"
    }
    $inst swapMaster [$db findMaster $twin]
    lappend insts [list $inst $sta_inst]
  }
  foreach pair $insts {
    lassign $pair inst sta_inst
    set outputs [get_pins -of_objects $sta_inst -filter "direction == output"]
    set ends [find_timing_paths -through $outputs -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts $out [join [list hold [$inst getName] none none] \t]
      continue
    }
    set end [lindex $ends 0]
    puts $out [join [list hold [$inst getName] [ps [$end slack]] [get_full_name [$end pin]]] \t]
  }
} else {
  error "trim_setup: TRIM_TASK must be choose or check"
}
puts $out finished
close $out
