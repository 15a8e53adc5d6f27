# -----------------------------------------------------------------------------
# txcal.views.toml : committed hand-off views against the rebuilt ones
# -----------------------------------------------------------------------------
# make views-commit copies these from build/txcal/views after make views.

# abstract
[[rebuilt]]
committed = "views/*.lef"
built     = "build/txcal/views/*.lef"

# timing models, one for each mode and corner
[[rebuilt]]
committed = "views/*.lib"
built     = "build/txcal/views/*.lib"

# flat constraints, one for each mode
[[rebuilt]]
committed = "views/*.sdc"
built     = "build/txcal/views/*.sdc"

# scan chain definition
[[rebuilt]]
committed = "views/scan_chains.csv"
built     = "build/txcal/views/scan_chains.csv"

# checksum of the layout, which is not committed
[[rebuilt]]
committed = "views/txcal.gds.sha256"
built     = "build/txcal/views/txcal.gds.sha256"

# checksum of the final netlist, which is not committed
[[rebuilt]]
committed = "views/txcal.v.sha256"
built     = "build/txcal/views/txcal.v.sha256"
