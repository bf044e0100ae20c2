# ============================================================================
# efg_eco.toml : sign-off configuration of the late-change revision
# ============================================================================
include = ["signoff/efg_eco.limits.toml", "signoff/feed_points.toml"]
design = "$eco/src/design.json"
# 55,000 cells and ten SRAMs flat: every tool gets four times its time-out.
patience = 4

# The patched sources, the ECO netlist and database lie under this folder
# (make -f eco/eco.mk eco-copy writes its src/ copy).
[vars]
eco = "build/efg_eco"

[files]
synth = "$eco/1_synth.v"
odb   = "$eco/6_final.odb"
gds   = "$eco/6_final.gds"

[frozen]
start  = "build/efg/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "the late change reconnects spare cells of the base and routes only the changed nets, so every cell, the fill and the clock tree stay as built and both revisions share the base layers; the stopped register is a spare flop that keeps its name"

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
files    = ["$eco/src/tb/efg_issue_tb.sv"]
plusargs = ["+case=workload +case_dir=$eco/src/tests/cases",
            "+case=conflict_free +case_dir=$eco/src/tests/cases",
            "+case=backpressure +case_dir=$eco/src/tests/cases",
            "+case=hysteresis +levels +case_dir=$eco/src/tests/cases",
            "+case=backpressure_toggle +levels +case_dir=$eco/src/tests/cases",
            "+case=clamp +case_dir=$eco/src/tests/cases",
            "+case=stress +case_dir=$eco/src/tests/cases",
            "+case=steep +case_dir=$eco/src/tests/cases",
            "+case=anchor_wrap +case_dir=$eco/src/tests/cases",
            "+case=starve"]

# The main bench list holds twelve runs; the tile-set refill test runs here.
[[extra_bench]]
top       = "efg_tb"
files     = ["$eco/src/tb/efg_tb.sv"]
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
