# ============================================================================
# loach_ptm_g1200.common.toml  Sign-off settings of the 1.2 GHz grade; each
#                              configuration includes its own limits
# ============================================================================

include = "signoff/loach_ptm.shared.toml"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/g1200/loach_ptm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/g1200/loach_ptm_shift.sdc"]
