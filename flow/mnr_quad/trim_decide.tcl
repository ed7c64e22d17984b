# ===========================================================================
# trim_decide.tcl   Choose LVT pad swaps from both corners
# ===========================================================================

if {[llength $argv] != 3} {
  error "usage: tclsh trim_decide.tcl SS.tsv FF.tsv swaps.tsv"
}
lassign $argv slow_file fast_file swap_file
set corners {SS FF}

# Targets and margins (ps)
# A path group keeps its start or the keep of its side, less the slip.
# The keeps stand over the sign-off guard bands of 5 ps
# (doc/specification.rst, section 9.6) by the 2 ps of hold and 0.4 ps of
# setup that builds of one commit differed by between machines, with
# 0.5 ps to spare.
set target       20.0
set hold_keep    7.5
set setup_keep   6.0
set slip         0.5
set swap_cost    0.01

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
# Line checks
proc number {value line} {
  if {![string is double -strict $value]} {
    error "trim_decide: no number in line: $line"
  }
  return $value
}

set widths     {chain 6 step 5 register 7 end 9}

# Corner files
set chains     [dict create]
set registers  [dict create]
set pairs      [dict create]
foreach corner $corners file [list $slow_file $fast_file] {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  if {[lsearch -exact $lines finished] < 0} {
    error "trim_decide: $file is incomplete"
  }
  foreach line $lines {
    set fields [split $line \t]
    set kind [lindex $fields 0]
    if {[dict exists $widths $kind] && [llength $fields] != [dict get $widths $kind]} {
      error "trim_decide: unreadable line in $file: $line"
    }
    switch -- $kind {
      chain {
        lassign $fields - fed count pads masters above
        dict set chains $fed pads $pads
        dict set chains $fed masters $masters
        dict set chains $fed above [split $above ,]
      }
      step {
        lassign $fields - fed free one all
        foreach value [list $free $one $all] {
          number $value $line
        }
        # Mean slope per pad
        set slope 0.0
        if {$free > 0} {
          set slope [expr {($one + $all / $free) / 2.0}]
        }
        dict set chains $fed $corner $slope
      }
      register {
        lassign $fields - pin clock branch time port key
        number $time $line
        dict set registers $pin clock $clock
        dict set registers $pin branch $branch
        dict set registers $pin port $port
        dict set registers $pin key $key
        dict set registers $pin $corner $time
      }
      end {
        lassign $fields - side slack launch capture start finish launch_clock capture_clock
        number $slack $line
        set pair [list $corner $side $launch $capture $launch_clock $capture_clock]
        if {![dict exists $pairs $pair worst] || $slack < [dict get $pairs $pair worst]} {
          dict set pairs $pair worst $slack
        }
        if {$slack >= 0 && (![dict exists $pairs $pair passing] || $slack < [dict get $pairs $pair passing])} {
          dict set pairs $pair passing $slack
        }
      }
      mean - skew - slack - failing - pads - finished - "" {}
      default {
        error "trim_decide: unknown line in $file: $line"
      }
    }
  }
}

# Steps at both corners
dict for {fed chain} $chains {
  foreach corner $corners {
    if {![dict exists $chain $corner]} {
      error "trim_decide: no $corner step for chain $fed"
    }
  }
}

# RVT pads, fed end first
set free_pads [dict create]
dict for {fed chain} $chains {
  set free {}
  foreach pad [lreverse [dict get $chain pads]] master [lreverse [dict get $chain masters]] {
    if {$master eq "BUFx2_ASAP7_75t_R"} {
      lappend free $pad
    }
  }
  dict set free_pads $fed $free
}

# The east gate's enable register is clocked ahead of the rest on purpose
# (clock_balance.tcl), and its lead over the mean is held where it is.
set held {}
dict for {pin register} $registers {
  if {[dict get $register branch] eq "clock_enable_east"} {
    lappend held [dict get $register key]
  }
}
set held [lsort -unique $held]
if {[llength $held] == 0} {
  error "trim_decide: no register on clock_enable_east"
}

# Clock crossings
proc is_crossing {launch_clock capture_clock} {
  expr {$launch_clock ne $capture_clock && "none" ni [list $launch_clock $capture_clock]}
}

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------
# State: LVT pads per chain
set state [dict create]
dict for {fed chain} $chains {
  dict set state $fed 0
}

# Shift of a clock key
proc key_shift {state key corner} {
  set total 0.0
  foreach fed [split $key ,] {
    if {$fed ne ""} {
      set total [expr {$total + [dict get $state $fed] * [dict get $::chains $fed $corner]}]
    }
  }
  return $total
}

# Register counts per key
set key_counts  [dict create]
set port_list   {}
set sums        [dict create]
dict for {pin register} $registers {
  set clock [dict get $register clock]
  set key [dict get $register key]
  if {[dict exists $key_counts $clock $key]} {
    dict set key_counts $clock $key [expr {[dict get $key_counts $clock $key] + 1}]
  } else {
    dict set key_counts $clock $key 1
  }
  if {[dict get $register port]} {
    lappend port_list $pin $register
  }
  foreach corner $corners {
    set sum [expr {[dict exists $sums $corner $clock] ? [dict get $sums $corner $clock] : 0.0}]
    dict set sums $corner $clock [expr {$sum + [dict get $register $corner]}]
  }
}

# Means before any swap
set mean_base [dict create]
foreach corner $corners {
  dict for {clock keys} $key_counts {
    set count [tcl::mathop::+ {*}[dict values $keys]]
    dict set mean_base $corner $clock [expr {[dict get $sums $corner $clock] / $count}]
  }
}

# Cost of a state
proc evaluate {state} {
  set shifts [dict create]
  set means [dict create]
  foreach corner $::corners {
    dict for {clock keys} $::key_counts {
      set sum 0.0
      set total 0
      dict for {key count} $keys {
        if {![dict exists $shifts $corner $key]} {
          dict set shifts $corner $key [key_shift $state $key $corner]
        }
        set sum [expr {$sum + $count * [dict get $shifts $corner $key]}]
        incr total $count
      }
      dict set means $corner $clock [expr {[dict get $::mean_base $corner $clock] + $sum / $total}]
    }
  }

  # Held leads
  set held_cost 0.0
  foreach corner $::corners {
    set mean_shift [expr {[dict get $means $corner clk_core] - [dict get $::mean_base $corner clk_core]}]
    foreach key $::held {
      set drift [expr {[key_shift $state $key $corner] - $mean_shift}]
      set held_cost [expr {$held_cost + $drift * $drift}]
    }
  }

  # Port skew
  set skew_cost 0.0
  set worst_skew 0.0
  foreach {pin register} $::port_list {
    foreach corner $::corners {
      set offset [expr {[dict get $register $corner] + [dict get $shifts $corner [dict get $register key]] \
                          - [dict get $means $corner [dict get $register clock]]}]
      set worst_skew [expr {max($worst_skew, abs($offset))}]
      set excess [expr {abs($offset) - $::target}]
      if {$excess > 0} {
        set skew_cost [expr {$skew_cost + $excess * $excess}]
      }
    }
  }

  # Path groups
  # Crossings are traded against each other, by their hold under the keep.
  # Any other group keeps its side's keep or its start, less the slip, and
  # a failing one loses at most the slip.
  set crossing_cost 0.0
  set other_cost 0.0
  set broken 0
  set worst_crossing 1e9
  dict for {pair figures} $::pairs {
    lassign $pair corner side launch capture launch_clock capture_clock
    set moved [dict create]
    foreach key [list $launch $capture] {
      if {[string match mean:* $key]} {
        set clock [string range $key 5 end]
        dict set moved $key [expr {[dict get $means $corner $clock] - [dict get $::mean_base $corner $clock]}]
      } elseif {[dict exists $shifts $corner $key]} {
        dict set moved $key [dict get $shifts $corner $key]
      } else {
        dict set moved $key [key_shift $state $key $corner]
      }
    }
    set change [expr {[dict get $moved $capture] - [dict get $moved $launch]}]
    if {$side eq "min"} {
      set change [expr {-$change}]
    }
    set worst [expr {[dict get $figures worst] + $change}]
    set keep [expr {$side eq "min" ? $::hold_keep : $::setup_keep}]
    if {[is_crossing $launch_clock $capture_clock]} {
      if {$side eq "min"} {
        set worst_crossing [expr {min($worst_crossing, $worst)}]
        if {$worst < $keep} {
          set crossing_cost [expr {$crossing_cost + ($keep - $worst) * ($keep - $worst)}]
        }
      } elseif {$worst < 0} {
        set crossing_cost [expr {$crossing_cost + $worst * $worst}]
      }
      continue
    }
    if {[dict exists $figures passing]
        && [dict get $figures passing] + $change < max(0.0, min($keep, [dict get $figures passing]) - $::slip)} {
      incr broken
    }
    if {[dict get $figures worst] < 0} {
      if {$change < -$::slip} {
        incr broken
      }
      set other_cost [expr {$other_cost + $worst * $worst}]
    }
  }

  set swapped [tcl::mathop::+ {*}[dict values $state]]
  set cost [expr {10.0 * $skew_cost + 3.0 * $crossing_cost + $other_cost + $held_cost + $::swap_cost * $swapped}]
  dict create cost $cost broken $broken skew $worst_skew crossing $worst_crossing means $means
}

# ---------------------------------------------------------------------------
# Search
# ---------------------------------------------------------------------------
# Port register chains
set north {clock_regs_north clock_regs_north_east}
foreach fed $north {
  if {![dict exists $chains $fed]} {
    error "trim_decide: no chain ahead of $fed"
  }
}

# Parent chains and exclusions
# A group move puts one pad on every path from the root but those left
# out. A chain above others, as the east gate's, stands in a group either
# for itself or for the chains below it.
set parents {}
dict for {fed chain} $chains {
  set parents [concat $parents [dict get $chain above]]
}
set parents [lsort -unique $parents]
set parent_choices {{}}
foreach parent $parents {
  set parent_choices [concat $parent_choices [lmap choice $parent_choices { linsert $choice end $parent }]]
}
set exclusions [concat [list {} $north] [lmap fed [dict keys $chains] { list $fed }]]

# Candidate moves
proc moves {state} {
  set found {}
  set free_chains {}
  dict for {fed low} $state {
    if {$low < [llength [dict get $::free_pads $fed]]} {
      lappend found [list $fed]
      lappend free_chains $fed
    }
  }
  foreach left $::exclusions {
    foreach used $::parent_choices {
      set group {}
      foreach fed $free_chains {
        if {$fed in $left} {
          continue
        }
        if {$fed in $::parents && $fed ni $used} {
          continue
        }
        set covered 0
        foreach parent [dict get $::chains $fed above] {
          if {$parent in $used} {
            set covered 1
          }
        }
        if {!$covered} {
          lappend group $fed
        }
      }
      if {[llength $group] > 1} {
        lappend found $group
      }
    }
  }
  return $found
}

# Greedy rounds
set current [evaluate $state]
set start $current
for {set round 0} {$round < 2000} {incr round} {
  set best ""
  foreach move [moves $state] {
    set trial $state
    foreach fed $move {
      dict incr trial $fed
    }
    set result [evaluate $trial]
    if {[dict get $result broken] > 0} {
      continue
    }
    if {$best eq "" || [dict get $result cost] < [dict get $best_result cost]} {
      set best $trial
      set best_result $result
    }
  }
  if {$best eq "" || [dict get $best_result cost] > [dict get $current cost] - 0.05} {
    break
  }
  set state $best
  set current $best_result
}

# Links between east tiles
# The nets between two east tiles carry no buffer (east_hops.tcl), so a
# link short of the hold keep can only gain by a clock. The capture tile's
# own leaf chain takes one more LVT pad at a time while the link stays
# under the keep and no other group breaks.
proc link_hold {state} {
  set worst 1e9
  set capture_chain ""
  dict for {pair figures} $::pairs {
    lassign $pair corner side launch capture
    if {$side ne "min" || ![string match clock_leaf_u_tile_e* $launch] || ![string match clock_leaf_u_tile_e* $capture]} {
      continue
    }
    set value [expr {[dict get $figures worst] - [key_shift $state $capture $corner] + [key_shift $state $launch $corner]}]
    if {$value < $worst} {
      set worst $value
      set capture_chain [lindex [split $capture ,] 0]
    }
  }
  list $worst $capture_chain
}
for {set step 0} {$step < 10} {incr step} {
  lassign [link_hold $state] link_worst chain
  if {$link_worst >= $hold_keep || $chain eq ""} {
    break
  }
  if {[dict get $state $chain] >= [llength [dict get $free_pads $chain]]} {
    break
  }
  set trial $state
  dict incr trial $chain
  set result [evaluate $trial]
  if {[dict get $result broken] > 0 || [lindex [link_hold $trial] 0] <= $link_worst} {
    break
  }
  set state $trial
  set current $result
  puts [format "trim_decide: link hold %.1f ps, one more pad on %s" $link_worst $chain]
}

# ---------------------------------------------------------------------------
# Swap list
# ---------------------------------------------------------------------------
# Prediction
puts [format "trim_decide: %d rounds, port skew %.1f -> %.1f ps, worst crossing hold %.1f -> %.1f ps" \
  $round [dict get $start skew] [dict get $current skew] [dict get $start crossing] [dict get $current crossing]]
foreach corner $corners {
  puts [format "trim_decide: %s clk_core mean %.1f -> %.1f ps" $corner \
    [dict get $mean_base $corner clk_core] [dict get $current means $corner clk_core]]
}

# Pads per chain
set out [open $swap_file w]
set total 0
dict for {fed low} $state {
  if {$low == 0} {
    continue
  }
  incr total $low
  set shifts [lmap corner $corners { format %.1f [key_shift $state $fed $corner] }]
  puts [format "trim_decide: %-34s %2d of %2d pads, SS %6s FF %6s ps" \
    $fed $low [llength [dict get $chains $fed pads]] {*}$shifts]
  foreach pad [lrange [dict get $free_pads $fed] 0 [expr {$low - 1}]] {
    puts $out "$pad\tBUFx2_ASAP7_75t_L\t$fed"
  }
}
close $out
puts "trim_decide: $total pads to LVT"
