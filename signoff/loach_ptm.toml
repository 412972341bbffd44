# ============================================================================
# loach_ptm.toml  Sign-off configuration of the base revision
# ============================================================================

include = "signoff/loach_ptm.common.toml"
design  = "design.json"

[files]
synth = "build/loach_ptm/synth.v"
odb   = "build/loach_ptm/final.odb"
gds   = "build/loach_ptm/final.gds"
