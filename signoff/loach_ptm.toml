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

# ---------------------------------------------------------------- shift budgets

# The specification gives no budget for the scan ports or for any port in the
# shift mode. The tester is taken to use 40% of the period outside the block,
# as the register port does in the functional mode.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["fe_*", "dac_*", "pm_*", "reg_*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
