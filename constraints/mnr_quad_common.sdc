# ===========================================================================
# mnr_quad_common.sdc   Quadrant constraints shared by the three modes
# ===========================================================================

# Each mode file sets mode (functional, east_off or scan_shift) first.

# Leaf cells and pins by hierarchical name. Flat synthesis joins instance
# names with dots, a netlist linked by hierarchy with slashes.
proc mnr_find {kind path} {
    set found [get_$kind -quiet $path]
    if {[llength $found] == 0} {
        set parts [split $path /]
        if {$kind eq "pins"} {
            set flat "[join [lrange $parts 0 end-1] .]/[lindex $parts end]"
        } else {
            set flat [join $parts .]
        }
        set found [get_$kind -quiet $flat]
    }
    if {[llength $found] == 0} {
        error "mnr_quad_common.sdc: no $kind match $path"
    }
    return $found
}

# ---------------------------------------------------------------------------
# clk_core
# ---------------------------------------------------------------------------
set core_period 943
if {$mode eq "scan_shift"} {
    set core_period 10000
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# The tiles' views agree with the tile's netlist within 5 ps at every port
# (doc/specification.rst, section 9.5). The tiles' clock pins get that
# much more uncertainty, for setup and for hold, to cover what the views
# still miss.
set tile_clock_pins [get_pins u_tile_*/clk_core]
set_clock_uncertainty -setup 35 $tile_clock_pins
set_clock_uncertainty -hold 15 $tile_clock_pins

# ---------------------------------------------------------------------------
# clk_axi
# ---------------------------------------------------------------------------
set axi_gate_clock [mnr_find pins u_clock_reset/u_axi_gate/u_cell/GCLK]
if {$mode eq "scan_shift"} {
    # In shift scan_en holds the gate open, so clk_axi follows clk_core.
    create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 1 $axi_gate_clock
} else {
    # The registered axi_phase opens the gate in every second cycle, so
    # GCLK rises on clk_core edges 1, 5, 9 and falls half a cycle later.
    create_generated_clock -name clk_axi -source [get_ports clk_core] -edges {1 2 5} $axi_gate_clock
}
set_clock_uncertainty -setup 30 [get_clocks clk_axi]
set_clock_uncertainty -hold 10 [get_clocks clk_axi]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The image RAM and the cluster black boxes have one view for every corner
set typical_only [get_lib_cells {*/fakeram7_256x32 */mnr_cluster_edge */mnr_cluster_middle}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# In the flow scan_en stays free, so that placement and hold repair see the
# shift paths at the functional period.
set scan_held [expr {$mode eq "scan_shift" || [info exists ::env(SIGNOFF_MODE)]}]
if {$mode eq "scan_shift"} {
    # Shift mode times the chains alone, so scan_en is held high.
    set_case_analysis 1 [get_ports scan_en]
} elseif {$scan_held} {
    # The functional modes run with scan off, so scan_en is held low.
    set_case_analysis 0 [get_ports scan_en]
}

if {$mode eq "east_off"} {
    set registers [all_registers -cells]
    set held 0
    foreach register [mnr_find cells u_power_ctrl/clamp_enable*] {
        if {$register ni $registers} {
            continue
        }
        foreach pin [get_pins -of_objects $register -filter "direction == output"] {
            set value [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}]
            # With VDD_SW off the clamp enable is 1, so every clamp holds its
            # east input at zero. A flop with only QN is held at 0 there.
            set_case_analysis $value $pin
            incr held
        }
    }
    if {$held == 0} {
        error "mnr_quad_common.sdc: no clamp enable register in u_power_ctrl"
    }
    # The clamps take their enable from stage registers beside them, which
    # hold clamp_n = 0 (clamped) while the east half is off.
    set staged 0
    foreach register [get_cells -quiet -hierarchical {*u_stage_clamp*}] {
        if {$register ni $registers} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $register -filter "direction == output"] {
            set value [expr {[get_property $pin lib_pin_name] eq "QN" ? 1 : 0}]
            set_case_analysis $value $pin
            incr staged
        }
    }
    if {$staged == 0} {
        error "mnr_quad_common.sdc: no clamp stage register"
    }
}

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# Every pin is held 10% under the cells' own 320 ps slew limit, the
# macros' inputs too, so that a rebuild keeps the limit (doc/specification.rst,
# section 9.6). The tile's views have no limit at their inputs, and a
# 1.3 ns edge on the west config bus at tile W3 once hid 189 ps of its
# delay (flat timing of runs 22 and 27, on views whose arcs did not follow
# the input slew).
set_max_transition 288 [current_design]
set_load 3 [all_outputs]
set_load 5 [get_ports {next_west_out[*] next_east_out[*]}]

# ---------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the quadrant's registers
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# A flat session of both levels would count the tiles' registers as the
# level's own and move the reference, so it names the registers that the
# level's sign-off chose, in MNR_PORT_REFERENCE as clock and pin pairs.
proc port_reference {clock} {
    if {[info exists ::env(MNR_PORT_REFERENCE)] && [dict exists $::env(MNR_PORT_REFERENCE) $clock]} {
        set pin [get_pins -quiet [dict get $::env(MNR_PORT_REFERENCE) $clock]]
        if {[llength $pin] != 1} {
            error "mnr_quad_common.sdc: reference register of $clock not found"
        }
        return [list -clock $clock -reference_pin $pin]
    }
    return [at_mean_arrival $clock]
}

# AXI4-Lite
set axi_outside [port_reference clk_axi]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 940 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 940 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

set core_outside [port_reference clk_core]

# Next quadrant links
set next_inputs [get_ports {next_west_in[*] next_east_in[*]}]
set next_outputs [get_ports {next_west_out[*] next_east_out[*]}]
set_input_delay {*}$core_outside -max 425 $next_inputs
set_input_delay {*}$core_outside -min 0 $next_inputs
set_output_delay {*}$core_outside -max 425 $next_outputs
set_output_delay {*}$core_outside -min 0 $next_outputs

# AXI phase and quadrant start
set start_inputs [get_ports {axi_phase sync_in}]
set_input_delay {*}$core_outside -max 425 $start_inputs
set_input_delay {*}$core_outside -min 0 $start_inputs

# Scan ports, half the period outside
set scan_inputs [get_ports {scan_in_west[*] scan_in_east[*] scan_in_top[*]}]
if {!$scan_held} {
    set scan_inputs [get_ports {scan_en scan_in_west[*] scan_in_east[*] scan_in_top[*]}]
}
set scan_outputs [get_ports {scan_out_west[*] scan_out_east[*] scan_out_top[*]}]
set_input_delay {*}$core_outside -max [expr {$core_period / 2.0}] $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max [expr {$core_period / 2.0}] $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs


# ---------------------------------------------------------------------------
# Asynchronous ports
# ---------------------------------------------------------------------------
set async_inputs [get_ports {rst_core_n rst_axi_n power_off_request power_good}]
set async_outputs [get_ports power_off_ack]

# Resets and the power handshake go straight to two-register synchronizers,
# so the wire to the first stage is bounded to one clk_core period.
set_max_delay 943 -ignore_clock_latency -from $async_inputs
# These inputs have no launching clock, so a hold check has no meaning.
set_false_path -hold -from $async_inputs

# power_off_ack comes from a register and is bounded alike.
set_max_delay 943 -ignore_clock_latency -to $async_outputs
# The board reads power_off_ack without a clock, so it has no hold check.
set_false_path -hold -to $async_outputs

# ---------------------------------------------------------------------------
# Flow only
# ---------------------------------------------------------------------------
# scan_en is held at a constant in every signed-off mode. The flow keeps
# its hold check but not its setup check, and a fanout bound makes repair
# build a buffer tree for it instead of a chain.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_false_path -setup -from [get_ports scan_en]
    set_max_fanout 24 [current_design]
    # With scan_en free, the scan outputs would be timed at the functional
    # period; they are signed off in scan_shift at 10 ns, and keep only
    # their hold check here.
    set_false_path -setup -to $scan_outputs
    # With both corners loaded, the timer gives clk_axi the slow corner's
    # latency up to its gate at the fast corner as well. With the gate
    # behind its pads that makes clk_axi look about 300 ps late there, and
    # hold repair chased it on every crossing until global routing stopped
    # (run 26). The crossings' hold is left to sign-off, which times one
    # corner at a time.
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_axi]
    set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk_core]
}
