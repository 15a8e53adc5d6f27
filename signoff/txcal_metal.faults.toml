# -----------------------------------------------------------------------------
# txcal_metal.faults.toml : planted faults of the change's own checks
# -----------------------------------------------------------------------------

# ----------------------------------------------------------------------------- timing models
[[fault]]
name    = "raised_hold_arc"
build   = "python3 tests/faults/raised_hold_arc.py"
command = "make views-models"
says    = "FAIL models: wideband_fast: hold ahb_hready hclk rise"
needs   = ["build/txcal/views/txcal.v"]

# ----------------------------------------------------------------------------- spare mapping
# The reach of a spare cut to 5 um leaves every gate of the patch without one
[[fault]]
name    = "no_spare_in_reach"
build   = "sed -i 's/^REACH_UM *:= 400$/REACH_UM := 5/' Makefile"
command = "make metal-map"
says    = "within 5 um"
needs   = ["build/txcal/7_eco.v", "build/txcal/7_eco.def", "build/metal/src/build/txcal/synth/txcal.v"]

# ----------------------------------------------------------------------------- clip status
# CLEAR_CLIP winning over a clamp in its own cycle, which the ports cannot show
[[fault]]
name    = "clear_wins"
build   = "sh -c 'patch -s -d build/metal/src -p1 < tests/faults/clear_wins.patch'"
command = "make clip-rule THREADS=1"
says    = "missed: clamp in the cycle of CLEAR_CLIP"
