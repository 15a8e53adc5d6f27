# Dahlia-TXCAL: limits from the specification (targets at slow 1.08 V 125 C with OCV, hold at fast too)
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                     # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 2                   # static drop on each rail

[routing]
top_layer = "TopMetal1"           # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

# Clocks: the functional modes carry both sample clocks and the fabric clock; shift carries scan_clk alone
[[timing.clock]]
name = "clk_wb*"                  # clk_wb and every clock derived from it
modes = ["wideband", "narrowband"]
period_ns = 8.680                 # 115.2 MHz
uncertainty_ns = [0.05, 0.261]    # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "clk_nb*"
modes = ["wideband", "narrowband"]
period_ns = 13.020                # 76.8 MHz
uncertainty_ns = [0.05, 0.391]

[[timing.clock]]
name = "hclk*"
modes = ["wideband", "narrowband"]
period_ns = 20.0                  # 50 MHz, asynchronous to both sample clocks
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift"]
period_ns = 40.0                  # 25 MHz, shift only
uncertainty_ns = [0.05, 1.2]

# Modem amplitude and phase in, west edge
[[timing.port]]
name = "mod_*"
modes = ["wideband"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "mod_*"
modes = ["narrowband"]
input_ns = [0.0, 5.2]

# Feedback receiver I/Q in, east edge
[[timing.port]]
name = "fb_*"
modes = ["wideband"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = "fb_*"
modes = ["narrowband"]
input_ns = [0.0, 7.1]

# Envelope and phase out, east edge
[[timing.port]]
name = "tx_*"
modes = ["wideband"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "tx_*"
modes = ["narrowband"]
output_ns = [0.0, 6.5]

# AHB-Lite slave, north edge, on hclk
[[timing.port]]
name = "ahb_*"
modes = ["wideband", "narrowband"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]

# All seven SRAMs at their full size: 3 x 2P 512x32, 2 x 2P 256x32, 1P 256x32, 1P 256x64
[[goal]]
figure = "macro_area_um2"
min = 787150

# Core cycles per averaged spectrum in steady state, capture overlapped (workload run: FIGURE spectrum_cycles N)
[[goal]]
figure = "bench_spectrum_cycles"
max = 2450

# Amplitude in to envelope out (FIGURE latency_cycles N)
[[goal]]
figure = "bench_max_latency_cycles"
max = 15

# Output resumes after a rate change, in cycles of the new clock (FIGURE resume_cycles N)
[[goal]]
figure = "bench_max_resume_cycles"
max = 16

# Outline fixed at RTL freeze: a core of 1,927.68 x 1,285.20 um at 52% utilization, with a die of 1.5:1 east-west around it
[[goal]]
figure = "die_area_um2"
max = 2567000

# Power on the sign-off workload at the typical corner: 51.98 mW at release 1.0, 40.88 mW at release 1.1, which later releases keep within 3%
[[goal]]
figure = "power_mw"
max = 42.0
