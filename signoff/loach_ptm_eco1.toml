# ============================================================================
# loach_ptm_eco1.toml  Sign-off configuration of ECO 1 on the base
# ============================================================================

include = "signoff/loach_ptm.common.toml"
design  = "$design_file"

# The release design file runs the ECO's bench on the released RTL.
[vars]
design_file = "eco/eco1/design.json"

[files]
synth = "build/eco1/synth.v"
odb   = "build/loach_ptm_eco1/final.odb"
gds   = "build/loach_ptm_eco1/final.gds"

# ---------------------------------------------------------------- ECO

[frozen]
start  = "build/loach_ptm/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1 is a functional change made on the base's final database, with new cells in free sites and no start cell moved"

# ---------------------------------------------------------------- goals

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
