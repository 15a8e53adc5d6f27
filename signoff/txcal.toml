# -----------------------------------------------------------------------------
# txcal.toml : sign-off configuration of the spare-cell base
# -----------------------------------------------------------------------------
include  = ["signoff/txcal.limits.toml", "signoff/power_sources.toml", "signoff/txcal_common.toml",
            "signoff/txcal.views.toml", "signoff/txcal.faults.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/txcal/synth/txcal.v"
def   = "build/txcal/7_eco.def"
gds   = "build/txcal/7_eco.gds"

# ----------------------------------------------------------------------------- rebuilt
# The committed feed points come from the routed grid, which the change keeps
[[rebuilt]]
committed = "signoff/power_sources.toml"
built     = "build/txcal/base_views/power_sources.toml"

# ----------------------------------------------------------------------------- second bench
# The runs of the root clock gates' bench count for coverage and mutants. An
# extra bench does not count at a release, where tb_txcal alone is judged.
[[extra_bench]]
top       = "tb_gating"
files     = ["tb/tb_ahb_master.sv", "tests/gating/tb_gating.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=gate_idle", "+test=gate_commit", "+test=gate_rate", "+test=gate_chirp", "+test=gate_reset"]

