# ===========================================================================
# figures.tcl   Port slacks of a view against its netlist
# ===========================================================================

suppress_msg 1212

# Slow corner libraries
proc read_slow_libraries {handoff level} {
  set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
  foreach threshold {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [glob $kit/asap7sc7p5t_${group}_${threshold}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $handoff/work/liberty/asap7sc7p5t_SEQ_${threshold}_SS_nldm_*.lib]
  }
  if {$level eq "mnr_quad"} {
    read_liberty $handoff/clusters/mnr_cluster_edge.lib
    read_liberty $handoff/clusters/mnr_cluster_middle.lib
    read_liberty $kit/fakeram7_256x32.lib
    read_liberty $handoff/mnr_tile/mnr_tile_slow.lib
  }
}

# OpenSTA cannot take a driving cell off a port, so the steps read the SDC
# without the named commands and add them back one at a time. Each line
# runs on its own, as the SDC commands look up the line they came from.
proc read_sdc_without {path commands} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {[lindex [split $line] 0] ni $commands} {
      uplevel #0 $line
    }
  }
}

# Worst setup and hold slack at every port of the design
proc measure {design step} {
  global slack
  foreach port [get_ports *] {
    set figures {}
    foreach property {slack_max slack_min} {
      set value [get_property $port $property]
      if {![string is double -strict $value] || abs($value) > 1e20} {
        set value -
      }
      lappend figures $value
    }
    set slack($design,$step,[get_full_name $port]) $figures
  }
}

# The step that repeats the 1.1 check must give the figures it logged.
proc agree {design step path} {
  global slack
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  foreach line $lines {
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
      error "unparsed line in $path: $line"
    }
    lassign $fields name direction setup hold
    if {![info exists slack($design,$step,$name)]} {
      error "$name of $path is not in the $design"
    }
    foreach logged [list $setup $hold] mine $slack($design,$step,$name) {
      if {($logged eq "-") != ($mine eq "-") || ($mine ne "-" && abs($mine - $logged) > 0.01)} {
        error "$design $step $name: $mine against $logged in $path"
      }
    }
  }
  puts "$design $step: [llength $lines] ports as in [file tail $path]"
}

# View less netlist over ports named in members, whole buses by base name
proc difference {label members view_step {netlist_step ""} {except {}}} {
  global slack
  if {$netlist_step eq ""} {
    set netlist_step $view_step
  }
  set setups {}
  set holds {}
  foreach key [array names slack netlist,$netlist_step,*] {
    set name [string range $key [string length netlist,$netlist_step,] end]
    if {$name in $except || ($name ni $members && [regsub {\[\d+\]$} $name ""] ni $members)} {
      continue
    }
    if {![info exists slack(view,$view_step,$name)]} {
      error "$name is missing from the view"
    }
    foreach mine $slack($key) theirs $slack(view,$view_step,$name) check {setup hold} {
      if {($mine eq "-") != ($theirs eq "-")} {
        error "$name $check is timed in one design only at $netlist_step"
      }
      if {$mine ne "-"} {
        lappend ${check}s [expr {$theirs - $mine}]
      }
    }
  }
  if {![llength $setups] && ![llength $holds]} {
    error "no timed port in $label"
  }
  puts [format "%-20s %-20s setup %-18s hold %s" $netlist_step $label [spread $setups] [spread $holds]]
}

proc spread {values} {
  if {![llength $values]} {
    return -
  }
  set values [lsort -real $values]
  set low [format %+.2f [lindex $values 0]]
  set high [format %+.2f [lindex $values end]]
  if {$low eq $high} {
    return $low
  }
  return $low..$high
}
