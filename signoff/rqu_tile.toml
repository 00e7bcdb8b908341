# =============================================================================
# rqu_tile.toml : Sign-off configuration of the hardened tile
# =============================================================================

include = "signoff/rqu_tile.limits.toml"
design  = "designs/rqu_tile.json"

[vars]
tile_result = "build/rqu_tile/flow/results/asap7/rqu_tile/eco"   # the hold ECO on the routed tile

[files]
synth = "build/rqu_tile/flow/results/asap7/rqu_tile/base/1_2_yosys.v"
odb   = "$tile_result/6_final.odb"
gds   = "$tile_result/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rqu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rqu_tile_shift.sdc"]

# -----------------------------------------------------------------------------
# Tile testbench at the tile's own ports, beside the top-level bench
# -----------------------------------------------------------------------------

[[extra_bench]]
top       = "rqu_tile_tb"
files     = ["tb/rqu_tile_tb.sv"]
timescale = "1ns/10fs"
plusargs  = ["+test=tile"]

# -----------------------------------------------------------------------------
# Timing: crossing bound, drivers, loads and the tile's own port budgets
# -----------------------------------------------------------------------------

[timing]
max_delay_ns = 0.943               # staged copy bound, one core period

[[timing.port]]
name   = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name   = "ring_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name     = "drn_*"                 # spine 600 ps, tile 315 ps, uncertainty 28 ps
input_ns = [0.0, 0.600]

[[timing.port]]
name     = "cfg_load"
input_ns = [0.0, 0.600]

[[timing.port]]
name     = "xp_shared*"
input_ns = [0.0, 0.600]

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.600]

[[timing.port]]
name      = "xp_max*"
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "el_*"
output_ns = [0.0, 0.600]

[[timing.port]]
name     = "scan_in*"              # chains 0 to 2 on clk, chain 3 on ring_clk at 2.0 ns
input_ns = [0.0, 0.600]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.600]

[[timing.port]]
name     = "ring_in_*"             # half of the ring period on each side
input_ns = [0.0, 2.0]

[[timing.port]]
name     = "ring_rst_n"
input_ns = [0.0, 2.0]

[[timing.port]]
name      = "ring_out_*"
output_ns = [0.0, 2.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched into chains after global placement; scan_en is 0 in functional operation"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["u_ring.g_scale[*].staged", "u_ring.staged_format"]
reason = "ring-domain staged registers, loaded only when a write to COMMIT passes the tile and never reset, copied into the active registers two clk edges after cfg_load; none passes between the return of the commit being applied and the copy, and after a ring reset that loses it the next reaches a tile at least seven ring_clk cycles after edge 3 of the reset, the copy at most five clk cycles after it; set_max_delay bounds the path to one core period"
