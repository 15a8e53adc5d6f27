# -----------------------------------------------------------------------------
# txcal.toml : sign-off configuration of the txcal block
# -----------------------------------------------------------------------------
include = "signoff/txcal.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/txcal/synth/txcal.v"
def   = "build/txcal/6_finish.def"
gds   = "build/txcal/6_finish.gds"

# ----------------------------------------------------------------------------- modes
[[mode]]
name = "wideband"
sdc  = ["constraints/wideband.sdc"]

[[mode]]
name = "narrowband"
sdc  = ["constraints/narrowband.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------- memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched by location after global placement"

# ----------------------------------------------------------------------------- ports
# Clock pins are driven like the sample-clock dividers and the fabric clock
# buffer, every other pin by a neighbour's buf_4 into 10 fF (the specification,
# section 6.5, and the integration notes).
[[timing.port]]
name   = "clk_*"
driver = "sg13g2_buf_8"

[[timing.port]]
name   = "hclk"
driver = "sg13g2_buf_8"

[[timing.port]]
name   = "scan_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ----------------------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where chain 0 passes from the falling-edge rate-mux flops to the core registers"
