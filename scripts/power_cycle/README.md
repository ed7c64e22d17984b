# Power cycle

`power_cycle.py` takes the quadrant netlist, with the tile netlist in each
tile instance, through removals and restores of the east half in Icarus with
four-state cell models. While VDD_SW is off, every output of the east tiles
and east clusters is unknown and every east flop has lost its value. The
check is that nothing unknown reaches VDD logic, that the power controller
follows the power sequence of the interface specification (section 3.7) for
each order of board events, and that the east tiles forward the workload
exactly as the reference model does after every reload from the image.

    python3 scripts/power_cycle/power_cycle.py
    python3 scripts/power_cycle/power_cycle.py --selftest

The bench is compiled once and each scenario runs as its own simulation,
three at a time by default. The options that differ from the other
simulation scripts are listed below.

| Option | Meaning |
|---|---|
| `--scenario NAME` | run only the named scenarios (repeatable), default all three |
| `--jobs N` | simulations at once, 1 to 4, default 3 |
| `--work DIR` | folder for exported netlists, cell models and runs, default `$MNR_SIM_WORK` |
| `--timeout S` | limit for each compile and each simulation, default 1200 s |

## 1. Scenarios

Every scenario begins with the same bring-up and first run. Both resets
are applied, the image RAMs are filled through their models,
`IMAGE_COMPLETE` is set, the east tiles take their first reload and the west
tiles a LOAD. The case `tests/cases/quad_workload_*` of
`model/gen_quad_cases.py` is then started with ARM and `sync_in`, and its
first `--steps` steps (2 by default) are compared. The scenarios that follow
are listed below.

| Scenario | Cases | Sequence after the first run |
|---|---|---|
| `cycle` | 1, 4 | traffic, `power_off_request` high, `power_off_ack` awaited, rail off with the west running for 32 cycles, STOP, rail on, `power_good` high for 40 cycles with the request still high, request low, ARM and `sync_in` 60 cycles into the reload, east join, STOP, run 2 |
| `withdrawn` | 2a, 2b | request high for 2 cycles, east join after the restore, STOP, run 2, then request high until `power_off_ack` and 12 cycles more, request low, east join, STOP, run 3 |
| `core_reset` | 3 | `rst_core_n` low for 6 cycles in mid-traffic with both columns running, an ARM write presented while the AXI ready outputs are low, `sync_in`, east join, STOP, run 2 |

`power_good` stays high throughout `withdrawn` and `core_reset`, so the rail
is never removed there. Each run 2 or 3 starts both columns on the case
again and compares every row, which checks the east tables that the reload
has written.

## 2. Checks

The checks below run in every cycle of every scenario. The run fails on any
of them, on a missing file, a tool error or a run past `--timeout`.

| Check | From |
|---|---|
| no top output unknown | 10 cycles after reset, as in `scripts/reset_x` |
| no VDD flop (any flop outside `u_tile_e*` and `u_cluster_east*`) unknown once it has been known | the end of the west LOAD |
| no input of a west or middle cluster unknown | the end of the west LOAD |
| clamped outputs (`next_east_out`, `scan_out_east`, the middle clusters' inputs from the east tiles) 0 while `power_off_ack` is 1 | the end of the west LOAD |
| every east tile and east cluster output unknown, clamped outputs 0, `power_off_ack` 1 | rail off to rail on |
| all four tiles of a column see `sync_start` in the same cycle | the end of the west LOAD |
| cluster words and `next_*_out` equal to the case | each run |

Each case adds the checks below, taken from the power sequence, the
commands and the resets of the interface specification (sections 3.3, 3.5
and 3.7).

| Case | Event | Expected |
|---|---|---|
| 1 | `power_good` high while `power_off_request` is still high | `power_off_ack` stays 1 and the east `rst_n` 0 for all 40 cycles, STATUS shows power_state 0, `power_off_ack` falls within 8 cycles of the request falling |
| 2a | request lowered before `power_off_ack` rises | the removal completes, `power_off_ack` rises within 16 cycles and falls again within 12, the restore runs to the on state and the east column joins |
| 2b | request lowered after `power_off_ack`, rail on | `power_off_ack` falls within 8 cycles, restore, east join |
| 3 | `rst_core_n` pulsed alone | `power_off_ack` rises within 10 cycles of the pin, the ARM write is accepted in the first `clk_axi` cycle with the ready outputs high and answered OKAY, STATUS shows armed and both columns stopped, `LOAD_MASK` and `IMAGE_COMPLETE` keep their values, the restore follows by levels |
| 4 | ARM and `sync_in` during the east reload | STATUS 0x30C after ARM and 0x309 after the start (mask 0x72F), only the west tiles see `sync_start` |
| 2a, 2b, 3, 4 | east join | no east `sync_start` from the removal or core reset to the on state and `east_running` 0 in every STATUS read before it, then one east `sync_start` within `SLOTS` + 8 cycles of the read that shows the on state and a whole number of steps after the west one, STATUS 0x403 (mask 0x72F) |

The output gives the number of east flops known after each step, a `CASE`
line with the errors of each case, a `JOIN` line for each join, and lists
the VDD flops that never became known. The last line is `POWER_CYCLE PASS`
or `POWER_CYCLE FAIL`.

## 3. Self-test

The self-test runs the first part of `cycle`, up to the STOP with the rail
off, with each of the two faults below. It passes only if both runs fail with
a VDD flop or a top output unknown, or a clamped output not 0, while the
rail is off. The last line is `POWER_CYCLE SELFTEST PASS` or
`POWER_CYCLE SELFTEST FAIL`.

| Case file | Fault |
|---|---|
| `tests/cases/power_cycle_selftest.txt` | every clamp enable forced open once `power_good` falls |
| `tests/cases/power_cycle_selftest_clamp.txt` | the named clamp cell replaced by a wire from its VDD_SW input, in a copy of the quadrant netlist under the work folder |
