# ============================================================================
# loach_ptm.common.toml  Sign-off settings of the base, B0 and ECO 1 revisions
# ============================================================================

include = ["signoff/loach_ptm.limits.toml", "signoff/loach_ptm.shared.toml"]

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/loach_ptm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/loach_ptm_shift.sdc"]
