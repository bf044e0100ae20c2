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
            "+case=steep"]

[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "lockup latch where scan chain 0 passes from apb_pclk to core_clk flops"
