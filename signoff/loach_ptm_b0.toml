# ============================================================================
# loach_ptm_b0.toml  Sign-off configuration of the B0 revision
# ============================================================================

include = "signoff/loach_ptm.common.toml"
design  = "design.json"

[files]
synth = "build/loach_ptm/synth.v"
odb   = "build/loach_ptm_b0/final.odb"
gds   = "build/loach_ptm_b0/final.gds"

# ---------------------------------------------------------------- refit

# The outline and the south pins change by design, so outline and pins are
# not kept. The pin comparison holds every other pin to its base position.
[frozen]
start  = "build/loach_ptm/final.odb"
keep   = ["logic", "pin_order"]
reason = "B0 is an ECO on the base's final database: sizing, buffering and Vt changes only, with the scan order kept"

# ---------------------------------------------------------------- goals

# B0 bounding box: 200.232 x 125.820 um, the base's less the 5.40 um band
[[goal]]
figure = "die_area_um2"
max    = 25193.3
