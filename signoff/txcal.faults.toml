# -----------------------------------------------------------------------------
# txcal.faults.toml : planted faults of the project's own checks
# -----------------------------------------------------------------------------

# Each check takes the base's layout, whose netlist matches the synthesis
# that the scan capture's reference is read from.

# ----------------------------------------------------------------------------- floorplan and scan
[[fault]]
name    = "metal_tie_moved"
build   = "python3 tests/faults/move_metal_tie.py build/txcal/7_eco.def"
command = "make check-floorplan-def CHECK_DEF=build/txcal/7_eco.def"
says    = "8 METAL tie pairs, 1 not abutting"
needs   = ["build/txcal/7_eco.def"]

[[fault]]
name    = "spare_clock_tied"
build   = "python3 tests/faults/tie_spare_clock.py build/txcal/7_eco.def"
command = "make check-floorplan-def CHECK_DEF=build/txcal/7_eco.def"
says    = "1 off the core clock"
needs   = ["build/txcal/7_eco.def"]

# ----------------------------------------------------------------------------- clock tree
# The detour stands for a leaf branch routed 2 mm around a blockage, with the
# flow's clock wire resistance and capacitance, so the limits stay as the
# report sets them. 1 mm no longer reached the insertion limit once the tree
# of release 1.6 left 0.46 ns of margin below it.
[[fault]]
name    = "clock_sink_detoured"
build   = "python3 tests/faults/detour_clock_net.py build/txcal/7_eco.spef --length-um 2000"
command = "make check-clock CHECK_DATABASE=build/txcal/7_eco.odb CHECK_SPEF=build/txcal/7_eco.spef CHECK_THREADS=1"
says    = "clock report: MISS clk_wb_core insertion"
needs   = ["build/txcal/7_eco.odb", "build/txcal/7_eco.spef"]

# ----------------------------------------------------------------------------- rate mux
[[fault]]
name    = "allowance_too_small"
patch   = "tests/faults/low_allowance.patch"
command = "make check-allowance SDF_DEF=build/txcal/7_eco.def SDF_THREADS=1 CHECK_THREADS=1"
says    = "check-allowance: FAIL at slow, allowance 0.9 ns"
needs   = ["build/txcal/7_eco.def", "build/txcal/sdf/slow.spef", "build/txcal/sdf/fast.spef"]

# ----------------------------------------------------------------------------- root clock gates
[[fault]]
name    = "live_drain_short"
patch   = "tests/faults/short_live_drain.patch"
command = "make gating-rule THREADS=1"
says    = "failed on: drain"

# ----------------------------------------------------------------------------- scan
[[fault]]
name    = "scan_enable_cut"
build   = "python3 tests/faults/cut_scan_enable.py build/txcal/7_eco.v"
command = "make check-scan-netlist SCAN_NETLIST=build/txcal/7_eco.v CHECK_THREADS=1"
says    = "scan: 1 chains failed"
needs   = ["build/txcal/7_eco.v"]

[[fault]]
name    = "capture_registers_swapped"
build   = "make capture-swap-netlist CAPTURE_NETLIST=build/txcal/7_eco.v CAPTURE_DATABASE=build/txcal/7_eco.odb"
command = "make check-capture-netlist CAPTURE_NETLIST=build/txcal/7_eco.v CAPTURE_DATABASE=build/txcal/7_eco.odb CAPTURE_DEF=build/txcal/7_eco.def CAPTURE_CORNERS=none CAPTURE_THREADS=1"
says    = "capture none: FAIL"
needs   = ["build/txcal/7_eco.v", "build/txcal/7_eco.odb", "build/txcal/7_eco.def", "build/txcal/synth/txcal.v"]

# ----------------------------------------------------------------------------- reset
[[fault]]
name    = "irq_without_reset"
patch   = "tests/faults/irq_without_reset.patch"
command = "make check-reset-rtl CHECK_THREADS=1"
says    = "samples with a control output unknown"

# ----------------------------------------------------------------------------- METAL ties
# One METAL bit's read pin tied to a constant, which no flip of its pair
# reaches
[[fault]]
name    = "tie_flip_constant_read"
build   = "sh tests/faults/tie_flip_constant_read.sh"
command = "make tie-flip CHECK_THREADS=1"
says    = "tie-flip: FAIL in bit3"
needs   = ["build/txcal/7_eco.v"]

# ----------------------------------------------------------------------------- clip status
# CLEAR_CLIP winning over a clamp in its own cycle, which the ports cannot show
[[fault]]
name    = "clear_wins"
patch   = "tests/faults/clear_wins.patch"
command = "make clip-rule THREADS=1"
says    = "missed: clamp in the cycle of CLEAR_CLIP"

# ----------------------------------------------------------------------------- timing models
# One hold arc of the built wideband fast model raised by half
[[fault]]
name    = "raised_hold_arc"
build   = "python3 tests/faults/raised_hold_arc.py"
command = "make views-models"
says    = "FAIL models: wideband_fast: hold ahb_hready hclk rise"
needs   = ["build/txcal/views/txcal.v"]

# ----------------------------------------------------------------------------- timing simulation
# One setup line added to a recorded run, at the AHB slave's phase register 3 ns
# after a core reset. hresetn alone resets it, and a line there is the slave
# taking the core reset as data, so no entry may explain it.
[[fault]]
name    = "timing_line_unexplained"
build   = "python3 tests/faults/unexplained_timing_line.py tests/timing/recorded/typ/gate_reset"
command = "make timing-sim-rejudge TSIM_RECORD=tests/timing/recorded TSIM_NETLIST=build/txcal/7_eco.v"
says    = "1 unexplained timing-check lines"
needs   = ["build/txcal/7_eco.v"]

# ----------------------------------------------------------------------------- bridge request words
# The request words' clear by core_rst_n restored, which changes them outside
# an hclk edge that sends a request
[[fault]]
name    = "request_words_reset"
patch   = "tests/faults/request_words_reset.patch"
command = "make clip-rule THREADS=1"
says    = "missed: request word change outside a send"
