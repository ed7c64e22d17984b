# mnr_tile: limits from the specification

kind = "block"
kit  = "asap7"
cells = 45600                      # twice the planned 22,800

[limits]
ir_drop_pct = 0.4                  # tile share of 3% at 1.25x peak: 0.5% / 1.25

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# clk_core, 1.06 GHz in both functional modes
[[timing.clock]]
name           = "clk_core"
modes          = ["functional", "east_off"]
period_ns      = 0.943
uncertainty_ns = [0.010, 0.030]

# clk_core as the 100 MHz scan shift clock
[[timing.clock]]
name           = "clk_core"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# throughput and hop latency from the workload run
[[goal]]
figure = "bench_bits_per_cycle"
min    = 128

[[goal]]
figure = "bench_hop_latency_cycles"
max    = 3

# outline at RTL freeze: 53.24 x 155.52 um, the 3:1 strip at 52% utilization
[[goal]]
figure = "die_area_um2"
max    = 8300
