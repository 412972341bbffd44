# ============================================================================
# loach_ptm_g1200.toml  Sign-off configuration of the 1.2 GHz grade
# ============================================================================

include = ["signoff/loach_ptm_g1200.limits.toml", "signoff/loach_ptm_g1200.common.toml"]
design  = "design_g1200.json"

[files]
synth = "build/loach_ptm_g1200/synth.v"
odb   = "build/loach_ptm_g1200/final.odb"
gds   = "build/loach_ptm_g1200/final.gds"
