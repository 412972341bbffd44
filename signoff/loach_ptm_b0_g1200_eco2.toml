# ============================================================================
# loach_ptm_b0_g1200_eco2.toml  Sign-off configuration of ECO 2 on the grade's B0
# ============================================================================

include = ["signoff/loach_ptm_b0_g1200.limits.toml", "signoff/loach_ptm_g1200.common.toml"]
design  = "$design_file"

[vars]
design_file  = "eco/eco2/design_g1200.json"
synth_file   = "build/eco2/synth.v"
revision_dir = "build/loach_ptm_b0_g1200_eco2"

[files]
synth = "$synth_file"
odb   = "$revision_dir/final.odb"
gds   = "$revision_dir/final.gds"

# ---------------------------------------------------------------- ECO

[frozen]
start  = "build/loach_ptm_b0_g1200/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_106007_"]
reason = "ECO 2 is a functional change made on the final database of the grade's B0, with new cells in free sites and no start cell moved; the excepted gate formed the old take of a request and is removed, left without a load by the patch"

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
