# ============================================================================
# loach_ptm.toml  Sign-off configuration of the base revision
# ============================================================================

include = "signoff/loach_ptm.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/loach_ptm/synth.v"
odb   = "build/loach_ptm/final.odb"
gds   = "build/loach_ptm/final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/loach_ptm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/loach_ptm_shift.sdc"]

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"
