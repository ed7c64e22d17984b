# mnr_quad: limits from the specification

kind = "block"
kit  = "asap7"
cells = 18000                      # twice the planned 9,000 own cells

[limits]
ir_drop_pct = 2.0                  # quadrant share of 3% at 1.25x peak: 2.5% / 1.25

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# clk_core, 1.06 GHz in both functional modes
[[timing.clock]]
name           = "clk_core"
modes          = ["functional", "east_off"]
period_ns      = 0.943
uncertainty_ns = [0.010, 0.030]

# clk_axi, clk_core divided by two
[[timing.clock]]
name           = "clk_axi"
modes          = ["functional", "east_off"]
period_ns      = 1.886
uncertainty_ns = [0.010, 0.030]

# clk_core as the 100 MHz scan shift clock
[[timing.clock]]
name           = "clk_core"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# clk_axi in shift, if the SDC defines it there
[[timing.clock]]
name           = "clk_axi"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]
optional       = true

# AXI4-Lite, against clk_axi
[[timing.port]]
name      = "s_axi_*"
modes     = ["functional", "east_off"]
input_ns  = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

# next-quadrant links, against clk_core
[[timing.port]]
name      = "next_*"
modes     = ["functional", "east_off"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# throughput of all eight tiles and hop latency from the workload run
[[goal]]
figure = "bench_bits_per_cycle"
min    = 1024

[[goal]]
figure = "bench_hop_latency_cycles"
max    = 3

# outline at RTL freeze: five macro columns at the 160 um cluster pitch,
# 420 um wide, four tile rows over a 50 um south band
[[goal]]
figure = "die_area_um2"
max    = 293000
