# ============================================================================
# efg.toml : sign-off configuration of the base revision
# ============================================================================
include = ["signoff/efg.limits.toml", "signoff/feed_points.toml"]
design = "design.json"
# 55,000 cells and ten SRAMs flat: every tool gets four times its time-out.
patience = 4

[files]
synth = "build/efg/1_synth.v"
odb   = "build/efg/6_final.odb"
gds   = "build/efg/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/efg_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/efg_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["func"]
reason = "asynchronous resets, released through two-flop reset synchronizers"

[[extra_bench]]
top      = "efg_issue_tb"
files    = ["tb/efg_issue_tb.sv"]
plusargs = ["+case=workload", "+case=conflict_free", "+case=backpressure", "+case=clamp", "+case=stress",
            "+case=steep", "+case=anchor_wrap", "+case=starve"]

# The main bench list holds twelve runs; the tile-set refill test runs here.
[[extra_bench]]
top       = "efg_tb"
files     = ["tb/efg_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=refill"]

[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "lockup latch where scan chain 0 passes from apb_pclk to core_clk flops"

[[allow]]
what   = "unread_input"
names  = ["apb_pstrb"]
reason = "every APB write stores a whole word, so the byte strobes are ignored (interface, APB section)"

# ----------------------------------------------------------------------------
# Crossings between apb_pclk and core_clk
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_handshake.request_toggle_reg", "u_apb.u_handshake.acknowledge_toggle_reg"]
modes  = ["func"]
reason = "request and acknowledge toggles of the APB handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_apb_reset_sync.second_stage_reg", "u_core_reset_sync.second_stage_reg"]
modes  = ["func"]
reason = "each domain takes the other's synchronized reset as a level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_status_reg", "u_apb.request_write_reg", "u_apb.request_rows_done_reg",
          "u_apb.request_tile_hi_reg", "u_apb.request_commit_reg", "tile_write_address", "tile_write_data",
          "u_apb.response_error_reg", "u_apb.response_data"]
modes  = ["func"]
reason = "request and response payload, held stable from before its toggle until the acknowledge; the capture enable follows the synchronized toggle"
