# ============================================================================
# loach_ptm_b0_g1200.toml  Sign-off configuration of the grade's B0 refit
# ============================================================================

include = ["signoff/loach_ptm_b0_g1200.limits.toml", "signoff/loach_ptm_g1200.common.toml"]
design  = "design_g1200.json"

[files]
synth = "build/loach_ptm_g1200/synth.v"
odb   = "build/loach_ptm_b0_g1200/final.odb"
gds   = "build/loach_ptm_b0_g1200/final.gds"

# ---------------------------------------------------------------- refit

# The outline and the south pins change by design, so outline and pins are
# not kept. The pin comparisons hold every other pin to the grade's and to
# B0's positions.
[frozen]
start  = "build/loach_ptm_g1200/final.odb"
keep   = ["logic", "pin_order"]
reason = "the grade's B0 is an ECO on the grade's final database: sizing, buffering and Vt changes only, with the scan order kept"

# ---------------------------------------------------------------- goals

# B0 bounding box: 200.232 x 125.820 um, the base's less the 5.40 um band
[[goal]]
figure = "die_area_um2"
max    = 25193.3
