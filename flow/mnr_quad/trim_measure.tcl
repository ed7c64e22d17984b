# ===========================================================================
# trim_measure.tcl   Clock branch arrivals and pad steps, one corner
# ===========================================================================

# Libraries, layout, SPEF and the functional mode's constraints
set ::env(TRIM_MODE) functional
source [file join [file dirname [info script]] trim_load.tcl]

proc emit {args} {
  puts $::out [join $args \t]
}

proc ps {time} {
  format %.2f [sta::time_sta_ui $time]
}

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------
# Registers behind the clk_axi gate are listed under clk_core too, so
# generated clocks claim theirs first.
proc register_pins {} {
  set owners [dict create]
  set clocks [concat [get_clocks -quiet -filter "is_generated == 1"] \
                [get_clocks -quiet -filter "is_generated == 0"]]
  foreach clock $clocks {
    foreach pin [all_registers -clock_pins -clock $clock] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || [dict exists $owners $pin]} {
        continue
      }
      dict set owners $pin [get_name $clock]
    }
  }
  set found [dict create]
  dict for {pin clock} $owners {
    dict lappend found $clock $pin
  }
  return $found
}

# Midway rising arrival
proc midway {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set sum 0.0
  foreach min_max {max min} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL" || ![string match "* $clock ^ (clock prop)*" [$path tag]]} {
      error "trim_measure: no propagated $clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + [$path arrival]}]
  }
  expr {$sum / 2.0}
}

# Register times per clock
proc clock_times {} {
  worst_slack -max
  set found [dict create]
  dict for {clock pins} [register_pins] {
    set times [lmap pin $pins { midway $pin $clock }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set found $clock [list $mean $pins $times]
  }
  return $found
}

# ---------------------------------------------------------------------------
# Branches and pad chains
# ---------------------------------------------------------------------------
set out [open $::env(TRIM_OUT) w]
set block [ord::get_db_block]

# Branch heads
set heads [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_(south_root|enable_east|regs_row[0-9](_east)?(_[0-9]+)?|regs_north(_east)?(_[0-9]+)?|leaf_u_.*)$} $name]} {
    dict set heads $name $name
  } elseif {[string match *u_axi_gate.u_cell $name]} {
    dict set heads $name axi
  }
}
if {"axi" ni [dict values $heads] || ![dict exists $heads clock_south_root]} {
  error "trim_measure: no clk_axi gate or south root among the clock instances"
}

# Netlist walks
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set iterm
  }
}

proc clock_input {inst} {
  foreach name {CLK clk_core clk A} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} {
      return $pin
    }
  }
  return NULL
}

proc is_pad {inst} {
  regexp {^clock_pad_[0-9]+$} [$inst getName]
}

proc branch_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[dict exists $::heads [$driver getName]]} {
      return [dict get $::heads [$driver getName]]
    }
    set input [clock_input $driver]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Pad chains
# A chain that feeds a fork takes the name of its last pad: the pads
# shared by the south tree and the clk_axi gate end on one.
set chains [dict create]
set fed_pins [dict create]
set all_pads 0
foreach inst [$block getInsts] {
  if {![is_pad $inst]} {
    continue
  }
  incr all_pads
  set loads [loads_of [[$inst findITerm Y] getNet]]
  if {[llength $loads] == 1 && [is_pad [[lindex $loads 0] getInst]]} {
    continue
  }
  set name [$inst getName]
  if {[llength $loads] == 1} {
    set name [[[lindex $loads 0] getInst] getName]
  }
  set pads [list $inst]
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_pad $driver] || [llength [loads_of $net]] != 1} {
      break
    }
    set pads [linsert $pads 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  dict set chains $name $pads
  set fed [lindex $loads 0]
  dict set fed_pins $name "[[$fed getInst] getName]/[[$fed getMTerm] getName]"
}

# Chains ahead, nearest first
proc upstream_chains {inst} {
  set found {}
  while {$inst ne ""} {
    if {[dict exists $::chains [$inst getName]]} {
      lappend found [$inst getName]
    }
    set input [clock_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set inst [driver_of [$input getNet]]
  }
  return $found
}

# Chain lines
set chained 0
dict for {fed pads} $chains {
  incr chained [llength $pads]
  set above {}
  set driver [driver_of [[[lindex $pads 0] findITerm A] getNet]]
  if {$driver ne ""} {
    set above [upstream_chains $driver]
  }
  emit chain $fed [llength $pads] [lmap pad $pads { $pad getName }] \
    [lmap pad $pads { [$pad getMaster] getName }] [join $above ,]
}
emit pads $all_pads $chained
if {$chained != $all_pads} {
  error "trim_measure: $chained of $all_pads pads lie in chains"
}

# Clock keys
set keys [dict create]
proc instance_key {inst} {
  set name [$inst getName]
  if {![dict exists $::keys $name]} {
    dict set ::keys $name [join [upstream_chains $inst] ,]
  }
  dict get $::keys $name
}

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------
# Register clock pins by instance
set register_clocks [dict create]
dict for {clock pins} [register_pins] {
  foreach pin $pins {
    dict set register_clocks [get_full_name [$pin instance]] [get_full_name $pin]
  }
}

# Asynchronous ports have a bare max delay and no clock.
proc is_clocked {end} {
  expr {![$end is_path_delay] && [get_property $end startpoint_clock] ne "NULL"}
}

# First registers after inputs
set port_registers [dict create]
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
               -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [$end pin]
  if {[is_clocked $end] && ![$pin is_top_level_port]} {
    set inst [get_full_name [$pin instance]]
    if {[dict exists $register_clocks $inst]} {
      dict set port_registers [dict get $register_clocks $inst] 1
    }
  }
}

# Last registers before outputs
set path_limit 1000
set paths_per_output [dict create]
foreach end [find_timing_paths -to [all_outputs] -path_delay max \
               -group_path_count 1000000 -endpoint_path_count $path_limit -unique_paths_to_endpoint] {
  dict incr paths_per_output [get_full_name [$end pin]]
  set start [get_property $end startpoint]
  if {[is_clocked $end] && ![$start is_top_level_port]} {
    set inst [get_full_name [$start instance]]
    if {[dict exists $register_clocks $inst]} {
      dict set port_registers [dict get $register_clocks $inst] 1
    }
  }
}
dict for {port count} $paths_per_output {
  if {$count >= $path_limit} {
    error "trim_measure: $port has $path_limit paths or more, its registers may be cut short"
  }
}

# ---------------------------------------------------------------------------
# Arrivals and port skew
# ---------------------------------------------------------------------------
dict for {clock figures} [clock_times] {
  lassign $figures mean pins times
  set ports 0
  set skew 0.0
  set worst_pin ""
  foreach pin $pins time $times {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set port [dict exists $port_registers $name]
    emit register $name $clock [branch_of $iterm] [ps $time] $port [instance_key [$iterm getInst]]
    if {$port} {
      incr ports
      if {$worst_pin eq "" || abs($time - $mean) > $skew} {
        set skew [expr {abs($time - $mean)}]
        set worst_pin $name
        set worst_time $time
      }
    }
  }
  if {$ports == 0} {
    error "trim_measure: no port register on $clock"
  }
  emit mean $clock [llength $pins] [ps $mean]
  emit skew $clock [ps $skew] $worst_pin [ps $worst_time] [ps $mean] $ports
  puts [format "trim_measure: %s %s, %d registers, %d port registers, port skew %s ps" \
    $corner $clock [llength $pins] $ports [ps $skew]]
}

# ---------------------------------------------------------------------------
# Slacks
# ---------------------------------------------------------------------------
proc worst {side args} {
  set best ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$best eq "" || [$end slack] < [$best slack]} {
      set best $end
    }
  }
  if {$best eq ""} {
    return none
  }
  list [ps [$best slack]] [get_full_name [get_property $best startpoint]] [get_full_name [$best pin]]
}

# Worst figures
set core         [get_clocks clk_core]
set axi          [get_clocks clk_axi]
set north_links  [concat [mnr_find cells u_link_east_north/*] [mnr_find cells u_link_west_north/*]]
set e3_inputs    [get_pins -of_objects [mnr_find cells u_tile_e3] -filter "direction == input"]
set next_inputs  [get_ports {next_west_in[*] next_east_in[*]}]
set gates        [concat [mnr_find cells u_clock_reset/u_axi_gate/u_cell] [mnr_find cells u_clock_reset/u_east_gate/u_cell]]
set gate_inputs  [get_pins -of_objects $gates -filter "direction == input"]
emit slack setup          {*}[worst max]
emit slack hold           {*}[worst min]
emit slack core_axi_hold  {*}[worst min -from $core -to $axi]
emit slack axi_core_hold  {*}[worst min -from $axi -to $core]
emit slack core_axi_setup {*}[worst max -from $core -to $axi]
emit slack axi_core_setup {*}[worst max -from $axi -to $core]
emit slack link_e3_hold   {*}[worst min -from $north_links -to $e3_inputs]
emit slack next_in_setup  {*}[worst max -from $next_inputs]
emit slack gate_setup     {*}[worst max -to $gate_inputs]
# Failing endpoints
foreach side {max min} {
  emit failing $side [sta::endpoint_violation_count $side]
}

# Endpoints near failing
# A port takes the key of its clock's mean, to which its budget refers.
proc end_key {pin clock} {
  if {$pin eq "NULL" || [$pin is_top_level_port]} {
    return "mean:$clock"
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[clock_input $inst] eq "NULL"} {
    return "mean:$clock"
  }
  instance_key $inst
}

proc clock_name {clock} {
  expr {$clock in {NULL {}} ? "none" : [get_full_name $clock]}
}

foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 3 \
                 -unique_paths_to_endpoint -slack_max 150] {
    set start [get_property $end startpoint]
    set launch [clock_name [get_property $end startpoint_clock]]
    set capture [clock_name [$end target_clk]]
    emit end $side [ps [$end slack]] [end_key $start $launch] [end_key [$end pin] $capture] \
      [get_full_name $start] [get_full_name [$end pin]] $launch $capture
  }
}

# ---------------------------------------------------------------------------
# Pad steps
# ---------------------------------------------------------------------------
# Middle RVT pad alone, then all RVT pads
# The masters share footprint and pins, so the SPEF stays annotated and
# only the cells' delays move.
if {[info exists ::env(TRIM_STEPS)] && $::env(TRIM_STEPS)} {
  set lvt [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  if {$lvt eq "NULL"} {
    error "trim_measure: no BUFx2_ASAP7_75t_L in the database"
  }

  # Fed pin arrival
  proc fed_time {fed} {
    worst_slack -max
    set pin [sta::find_pin [dict get $::fed_pins $fed]]
    if {$pin eq "NULL"} {
      error "trim_measure: no pin [dict get $::fed_pins $fed]"
    }
    midway $pin clk_core
  }

  dict for {fed pads} $chains {
    set free [lmap pad $pads {
      if {[[$pad getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
        continue
      }
      set pad
    }]
    if {[llength $free] == 0} {
      emit step $fed 0 0.00 0.00
      continue
    }
    set original [[lindex $free 0] getMaster]
    set base [fed_time $fed]

    set middle [lindex $free [expr {[llength $free] / 2}]]
    $middle swapMaster $lvt
    set one [expr {[fed_time $fed] - $base}]
    $middle swapMaster $original

    foreach pad $free {
      $pad swapMaster $lvt
    }
    set all [expr {[fed_time $fed] - $base}]
    foreach pad $free {
      $pad swapMaster $original
    }
    emit step $fed [llength $free] [ps $one] [ps $all]
  }
}

emit finished
close $out
