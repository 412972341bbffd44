# ============================================================================
# loach_ptm_eco1.toml  Sign-off configuration of ECO 1 on the base
# ============================================================================

include = "signoff/loach_ptm.common.toml"
design  = "$design_file"

# With the release design file and the released netlists in place of these,
# the ECO's bench runs on release 1.0 (make eco1-on-release).
[vars]
design_file  = "eco/eco1/design.json"
synth_file   = "build/eco1/synth.v"
revision_dir = "build/loach_ptm_eco1"

[files]
synth = "$synth_file"
odb   = "$revision_dir/final.odb"
gds   = "$revision_dir/final.gds"

# ---------------------------------------------------------------- ECO

[frozen]
start  = "build/loach_ptm/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_103467_", "_103468_"]
reason = "ECO 1 is a functional change made on the base's final database, with new cells in free sites and no start cell moved; the two excepted gates formed the acknowledge level's old next state and are removed, left without a load by the patch"

# ---------------------------------------------------------------- goals

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
