# -----------------------------------------------------------------------------
# txcal_metal.toml : sign-off configuration of the metal-only change
# -----------------------------------------------------------------------------
# STATUS.CLIPPED and METAL 2 added to the spare-cell base in metal alone (the
# block specification, section 8.5). make metal applies the patches in eco/ to
# a copy of the sources in build/metal/src, synthesizes it, and maps it onto
# the base's spares; the design description names the copy's RTL and bench.
include  = ["signoff/txcal_metal.limits.toml", "signoff/power_sources.toml", "signoff/txcal_common.toml",
            "signoff/txcal_metal.faults.toml"]
design   = "build/metal/design.json"
patience = 3

[files]
synth = "build/metal/src/build/txcal/synth/txcal.v"
def   = "build/txcal/9_metal.def"
gds   = "build/txcal/9_metal.gds"

# ----------------------------------------------------------------------------- frozen base
[frozen]
start  = "build/txcal/7_eco.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on the signed-off base: it joins spares and re-ties a METAL bit on Metal1 to Metal4 and their vias, and leaves the cells, the pins, the outline and the grid's and clock trunks' layers as they were"

# ----------------------------------------------------------------------------- change targets
# No cell moves or changes size. The two spare flip-flops that the change
# takes are renamed after its registers, which the check counts as two cells
# removed and two added. The change's nets and the base nets that it joins are
# rerouted, 58 in the release 1.4 layout and 57 with METAL 2 and its spare
# delay cell for hold (run 32).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 2

[[goal]]
figure = "cells_removed"
max    = 2

[[goal]]
figure = "nets_rerouted"
max    = 57

# ----------------------------------------------------------------------------- second bench
# The runs of the root clock gates' bench count for coverage and mutants. An
# extra bench does not count at a release, where tb_txcal alone is judged.
[[extra_bench]]
top       = "tb_gating"
files     = ["build/metal/src/tb/tb_ahb_master.sv", "build/metal/src/tests/gating/tb_gating.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=gate_idle", "+test=gate_commit", "+test=gate_rate", "+test=gate_chirp", "+test=gate_reset"]

