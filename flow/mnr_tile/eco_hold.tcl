# ===========================================================================
# eco_hold.tcl   Hold repair of the routed tile by register flavour
# ===========================================================================

set odb_file    $::env(ECO_ODB)
set spef_file   $::env(ECO_SPEF)
set out_file    $::env(ECO_OUT)
set project     [file normalize [file dirname [info script]]/../..]
set kit         [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# ---------------------------------------------------------------------------
# Libraries, layout and constraints
# ---------------------------------------------------------------------------
set corners {SS FF}
suppress_message STA 1212
define_corners {*}$corners
foreach corner $corners {
  foreach flavour {RVT LVT} {
    foreach library [list \
        $kit/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
        $kit/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
        $kit/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
        $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib \
        $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
      if {![file exists $library]} {
        error "eco_hold: missing $library"
      }
      read_liberty -corner $corner $library
    }
  }
}
foreach file [list $odb_file $spef_file] {
  if {![file exists $file]} {
    error "eco_hold: missing $file"
  }
}
read_db $odb_file

set ::env(SIGNOFF_MODE) functional
set ::clock_tree_built 1
read_sdc $project/constraints/mnr_tile.sdc
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

proc worst {kind corner} {
  set slack 1e6
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
  }
  format %.2f $slack
}
puts "eco_hold: before, setup [worst max SS] ps at SS, hold [worst min FF] ps at FF"

# ---------------------------------------------------------------------------
# Register swaps
# ---------------------------------------------------------------------------
# The flow repairs hold to 8 ps on placement estimates, and the routed tile
# signed off at +3.63 ps at FF (run 48, a scan hop from west_reg[14]). In
# flat timing of the quadrant the east tiles, whose clock pins see slower
# edges, read their own scan hops down to +3.07 ps (run 55). The margin of
# 10 ps covers the guard band of 5 ps (doc/specification.rst, section
# 9.6), the 2 ps between machines, 1 ps more in flat timing and the 2 ps
# by which the quadrant's sign-off has read hold under the repair's own
# figure.
#
# Nearly every such path is a scan hop from one register's output
# straight into the next one's scan input. Hold buffers on them left the
# tile's route with 1,125 violations after the first pass and 1,036 well
# into the second, so the launch register takes its RVT twin instead,
# which keeps the footprint, the pins and every wire, and adds about 7 ps
# at FF (on the quadrant, run 55). A register is swapped only where its
# worst setup path at SS keeps the first room below with the swap's delay
# there, and its worst path in keeps the second with its longer setup time.
set hold_margin 10.0
set setup_room  30.0
set input_room  15.0
set db [ord::get_db]

proc path_slack {args} {
  set slack 1e6
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

set swapped 0
set kept 0
for {set round 1} {$round <= 3} {incr round} {
  set starts [dict create]
  foreach path [find_timing_paths -path_delay min -corner FF -slack_max $hold_margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[$start is_top_level_port]} {
      continue
    }
    dict set starts [get_full_name [$start instance]] [$start instance]
  }
  set count 0
  foreach name [lsort [dict keys $starts]] {
    set instance [dict get $starts $name]
    set master [get_name [$instance liberty_cell]]
    if {![string match *_ASAP7_75t_L $master] || [$instance find_pin CLK] eq "NULL"} {
      continue
    }
    set twin "[string range $master 0 end-1]R"
    if {[$db findMaster $twin] eq "NULL"} {
      error "eco_hold: no RVT twin of $master"
    }
    set setup [path_slack -path_delay max -corner SS -from [$instance find_pin CLK]]
    foreach input {D SI} {
      set pin [$instance find_pin $input]
      if {$pin ne "NULL"} {
        set setup [expr {min($setup, [path_slack -path_delay max -corner SS -to $pin] + $setup_room - $input_room)}]
      }
    }
    if {$setup < $setup_room} {
      puts "eco_hold: $name keeps its flavour, setup [format %.2f $setup] ps at SS"
      incr kept
      continue
    }
    replace_cell $instance $twin
    incr count
  }
  incr swapped $count
  puts "eco_hold: round $round, $count registers to RVT, setup [worst max SS] ps at SS, hold [worst min FF] ps at FF"
  if {$count == 0} {
    break
  }
}
set internal 1e6
foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 100000 -endpoint_path_count 1 -slack_max 20] {
  if {![[get_property $path startpoint] is_top_level_port] && ![[get_property $path endpoint] is_top_level_port]} {
    set internal [expr {min($internal, [get_property $path slack])}]
  }
}
puts "eco_hold: $swapped registers to RVT, $kept kept, setup [worst max SS] ps at SS, hold [worst min FF] ps at FF,\
 [format %.2f $internal] ps between registers"

write_db $out_file
