# ============================================================================
# loach_ptm_b0_eco2.toml  Sign-off configuration of ECO 2 on B0's ECO 1
# ============================================================================

include = "signoff/loach_ptm.common.toml"
design  = "$design_file"

# With ECO 1's design file and netlists in place of these, ECO 2's bench
# runs on ECO 1 (make eco2-on-eco1).
[vars]
design_file  = "eco/eco2/design.json"
synth_file   = "build/eco2/synth.v"
revision_dir = "build/loach_ptm_b0_eco2"

[files]
synth = "$synth_file"
odb   = "$revision_dir/final.odb"
gds   = "$revision_dir/final.gds"

# ---------------------------------------------------------------- ECO

[frozen]
start  = "build/loach_ptm_b0_eco1/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_099930_"]
reason = "ECO 2 is a functional change made on the final database of B0's ECO 1, with new cells in free sites and no start cell moved; the excepted gate formed the old take of a request and is removed, left without a load by the patch"

# ---------------------------------------------------------------- goals

# B0 bounding box: 200.232 x 125.820 um, the base's less the 5.40 um band
[[goal]]
figure = "die_area_um2"
max    = 25193.3

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
