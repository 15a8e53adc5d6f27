# -----------------------------------------------------------------------------
# txcal_common.toml : settings shared by the base and the change
# -----------------------------------------------------------------------------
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

# The chains carry nothing outside shift (the specification, section 6.5).
[[timing.port]]
name      = "scan_*"
modes     = ["wideband", "narrowband"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# The fabric releases hresetn synchronously to hclk, so it has the AHB input
# budget (the specification, section 6.3).
[[timing.port]]
name      = "hresetn"
modes     = ["wideband", "narrowband"]
input_ns  = [0.0, 9.0]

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

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes each beat alone and ignores burst and protection, as the interface specification states; htrans[0] only tells SEQ from NONSEQ"

# ----------------------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["rate_nb"]
reason = "asynchronous rate select, taken by two falling-edge flops on each side of the rate mux"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_bridge.req_toggle", "u_cdc_bridge.ack_toggle", "u_cdc_bridge.ev_toggle", "u_clock_mux.wb_token", "u_clock_mux.nb_token"]
reason = "toggle handshakes of the bridge and the rate mux's ownership token, each taken by two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_bridge.core_ready"]
reason = "level that rises when the first snapshot after a core reset lands and falls only with that reset; the hclk half takes it by two flops to end the resend"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_reg_bank.u_write_gate.u_icg.GATE"]
modes  = ["shift"]
reason = "scan_mode holds the register bank's reset released in shift mode; the router's rebuilt enable logic takes hresetn and scan_mode on two branches that meet again at the gate, so case analysis does not cut the path, but with scan_mode at 1 hresetn cannot change the enable"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "asserted asynchronously and released through a two-flop synchronizer in every clock that it reaches"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_ahb_rst_core_sync.*"]
reason = "released synchronously to hclk by the fabric and taken directly on the hclk side; the core takes it through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_bridge.snap_*", "u_cdc_bridge.send_addr", "u_cdc_bridge.send_wdata", "u_cdc_bridge.send_write"]
reason = "configuration snapshot and request words load only when a request is sent and have no reset, so they hold still while the request toggle crosses, under hresetn too; the core loads them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_bridge.ans_rdata", "u_cdc_bridge.ans_err"]
reason = "answer words held stable while the answer toggle crosses; the slave loads them on the synchronized toggle"

[[crossing]]
scheme = "static"
from   = ["u_clock_mux.wb_enable", "u_clock_mux.wb_keep"]
reason = "in narrowband the wideband side's enable and keep flags hold 0, and change only during a rate change while the core clock is stopped (in wideband the narrowband gate's case analysis already removes the other side)"
