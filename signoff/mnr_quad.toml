# ===========================================================================
# mnr_quad.toml   Sign-off configuration of the quadrant top
# ===========================================================================

include = ["signoff/mnr_quad.limits.toml", "signoff/mnr_quad_bumps.toml"]
design  = "designs/mnr_quad.json"

[files]
synth = "build/mnr_quad/results/asap7/mnr_quad/base/1_2_yosys.v"
odb   = "build/mnr_quad/results/asap7/mnr_quad/base/6_final.odb"
gds   = "build/mnr_quad/results/asap7/mnr_quad/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "functional"
sdc  = ["constraints/mnr_quad_functional.sdc"]

[[mode]]
name = "east_off"
sdc  = ["constraints/mnr_quad_east_off.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/mnr_quad_scan_shift.sdc"]

# ---------------------------------------------------------------------------
# Hardened tile, cluster black boxes and the image RAM
# ---------------------------------------------------------------------------
[[macro]]
name = "mnr_tile"
lef  = "build/mnr_tile/views/mnr_tile.lef"
gds  = "build/mnr_tile/results/asap7/mnr_tile/base/6_final.gds"
lib  = { slow = "build/mnr_tile/views/mnr_tile_slow.lib", typical = "build/mnr_tile/views/mnr_tile_typical.lib", fast = "build/mnr_tile/views/mnr_tile_fast.lib" }

[[macro]]
name  = "mnr_cluster_edge"
lef   = "views/mnr_cluster_edge.lef"
lib   = { typical = "views/mnr_cluster_edge.lib" }
model = ["tb/models/mnr_cluster_edge.v"]

[[macro]]
name  = "mnr_cluster_middle"
lef   = "views/mnr_cluster_middle.lef"
lib   = { typical = "views/mnr_cluster_middle.lib" }
model = ["tb/models/mnr_cluster_middle.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is always 0 (doc/interface.rst, section 3.4)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, and the slave ignores address bits [1:0] (doc/interface.rst, section 3.4)"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
reason = "asynchronous reset pins, each through a two-register synchronizer of its domain (doc/specification.rst, section 4.3)"

[[crossing]]
scheme = "synchroniser"
from   = ["power_off_request", "power_good"]
reason = "asynchronous power handshake pins, each through a two-register synchronizer in the power controller (doc/specification.rst, section 3.4)"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in_top*", "scan_out_top*"]
stage  = "layout"
reason = "the top's own chains are stitched by flow/common/scan_stitch.tcl after global placement"

# ---------------------------------------------------------------------------
# Port budgets beyond the locked ones (doc/interface.rst, section 3.9)
# ---------------------------------------------------------------------------
[[timing.port]]
name      = "axi_phase"
input_ns  = [0.0, 0.425]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "sync_in"
input_ns  = [0.0, 0.425]
driver    = "BUFx2_ASAP7_75t_R"

# Asynchronous inputs: bounded by set_max_delay, with a driver
[[timing.port]]
name      = "rst_*"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "power_off_request"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "power_good"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "clk_core"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "power_off_ack"
load_ff   = 3.0

[[timing.port]]
name      = "scan_in*"
input_pct = [0, 50]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_en"
input_pct = [0, 50]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name       = "scan_out*"
output_pct = [0, 50]
load_ff    = 3.0

# The functional ports keep their budgets in shift, where they are timed
# against the 10 ns clocks.
[[timing.port]]
name      = "s_axi_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = "next_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# The workload run spends most of its time writing the image; power is
# taken over its window of steady traffic, which the bench prints.
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
