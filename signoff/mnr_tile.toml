# ===========================================================================
# mnr_tile.toml   Sign-off configuration of the tile
# ===========================================================================

include = "signoff/mnr_tile.limits.toml"
design  = "designs/mnr_tile.json"

[files]
synth = "build/mnr_tile/results/asap7/mnr_tile/base/1_2_yosys.v"
odb   = "build/mnr_tile/results/asap7/mnr_tile/base/6_final.odb"
gds   = "build/mnr_tile/results/asap7/mnr_tile/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
# A live tile sees only live or clamped inputs, so east_off uses the
# functional constraints unchanged.
[[mode]]
name = "functional"
sdc  = ["constraints/mnr_tile.sdc"]

[[mode]]
name = "east_off"
sdc  = ["constraints/mnr_tile.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/mnr_tile.sdc"]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "static"
from   = ["bypass_north", "bypass_south"]
reason = "tied to constants by the quadrant for each tile position and never changed while clk_core runs (doc/specification.rst, sections 3.3 and 9.2)"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by flow/common/scan_stitch.tcl after global placement"

# ---------------------------------------------------------------------------
# Port budgets of the tile (doc/specification.rst, section 9)
# ---------------------------------------------------------------------------
[[timing.port]]
name      = "north_in*"
input_ns  = [0.025, 0.300]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "south_in*"
input_ns  = [0.025, 0.300]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "west_in*"
input_ns  = [0.025, 0.525]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "east_in*"
input_ns  = [0.025, 0.525]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "config_*"
input_ns  = [0.025, 0.400]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "sync_*"
input_ns  = [0.025, 0.400]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "rst_n"
input_ns  = [0.025, 0.400]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "bypass_*"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "clk_core"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_in*"
input_pct = [0, 50]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_en"
input_pct = [0, 50]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name       = "north_out*"
output_ns  = [0.0, 0.683]
load_ff    = 4.0

[[timing.port]]
name       = "south_out*"
output_ns  = [0.0, 0.683]
load_ff    = 4.0

[[timing.port]]
name       = "west_out*"
output_ns  = [0.0, 0.525]
load_ff    = 4.0

[[timing.port]]
name       = "east_out*"
output_ns  = [0.0, 0.525]
load_ff    = 4.0

[[timing.port]]
name       = "scan_out*"
output_pct = [0, 50]
load_ff    = 4.0
