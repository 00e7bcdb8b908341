# =============================================================================
# rqu_top.toml : Sign-off configuration of the top level
# =============================================================================

include = ["signoff/rqu_top.limits.toml", "signoff/rqu_top_power.toml"]
design  = "designs/rqu_top.json"

[vars]
tile_views = "build/rqu_tile/views"     # the routed tile's views; CI's early check reads earlier ones
top_result = "build/rqu_top/flow/results/asap7/rqu_top/eco"   # the ECO round on the routed top

# The narrower spine's own target, tighter than the specification's bound
[[goal]]
figure = "die_area_um2"
max    = 65000

[files]
synth = "build/rqu_top/flow/results/asap7/rqu_top/base/1_2_yosys.v"
odb   = "$top_result/6_final.odb"
gds   = "$top_result/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rqu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rqu_top_shift.sdc"]

[[macro]]
name = "rqu_tile"
lef  = "$tile_views/rqu_tile.lef"
gds  = "build/rqu_tile/flow/results/asap7/rqu_tile/eco/6_final.gds"
lib  = { slow = "$tile_views/rqu_tile_slow.lib", fast = "$tile_views/rqu_tile_fast.lib", typical = "$tile_views/rqu_tile_typical.lib" }

# -----------------------------------------------------------------------------
# Timing: crossing bound, drivers, loads and the project's port budgets
# -----------------------------------------------------------------------------

[timing]
max_delay_ns = 0.943               # crossings and asynchronous resets, one core period

[[timing.port]]
name   = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name   = "ring_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name   = "scan_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name      = "drn_credit"           # the drain bus's budget, to the same adjacent bank
output_ns = [0.0, 0.425]

[[timing.port]]
name     = "scan_in*"              # 40% of the chain's clock outside
modes    = ["func"]
input_ns = [0.0, 0.377]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.377]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name     = "drn_*"                 # shift keeps the functional budgets against scan_clk
modes    = ["shift"]
input_ns = [0.0, 0.425]

[[timing.port]]
name      = "wr_*"
modes     = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name     = "ring_in_*"
modes    = ["shift"]
input_ns = [0.0, 1.6]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 1.6]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched into chains after global placement; functional operation holds test_mode and scan_en at 0"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.meta_rst_n"]
reason = "asynchronous core reset port into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.meta_rst_n"]
reason = "asynchronous ring reset port into its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_top.commit_pending", "u_ring_top.commit_returned", "u_ring_top.cancel_ack", "u_commit_sync.commit_applied", "u_commit_sync.cancel_request"]
reason = "four-phase commit handshake; every level is held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_top.commit_tile"]
to     = ["u_commit_sync.commit_tile"]
reason = "target tile, held by the ring side from before the pending level rises until after it falls, captured on the synchronized pending edge"

[[crossing]]
scheme = "qualified"
from   = ["u_commit_sync.commit_late"]
to     = ["u_ring_top.late"]
reason = "late flag, held by the core side while the applied level is high, captured on the synchronized applied level"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_top.staged_format"]
reason = "staged format, loaded only as a commit enters and never reset, copied by cfg_load, which the core side raises only after the synchronized returned level; no commit enters while one is pending, and after a ring reset that loses it the next commit is staged at least five ring_clk cycles after edge 3 of the reset, the last cfg_load at most three clk cycles after it"
