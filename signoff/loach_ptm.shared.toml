# ============================================================================
# loach_ptm.shared.toml  Sign-off settings shared by every revision and grade
# ============================================================================

patience = 3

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

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "synchroniser"
from   = ["bridge.request_level", "core_regs.acknowledge"]
reason = "request and acknowledge levels of the register port handshake, two flops on the reading clock"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["core_reset_sync.first_stage", "core_reset_sync.second_stage"]
reason = "core reset pin, asserted asynchronously and released at a clk_core edge"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["bridge_reset_sync.first_stage", "bridge_reset_sync.second_stage"]
reason = "register port reset pin, asserted asynchronously and released at a clk_reg edge"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["bridge.core_reset_sync.first_stage"]
reason = "core reset pin read by the bridge as CORE_STATUS through two clk_reg flops"

[[crossing]]
scheme = "reset"
from   = ["bridge_reset_sync.distribution[1]", "bridge_reset_sync.second_stage"]
reason = "both forms of the bridge reset mask the request level ahead of the core's request synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["port_reset_sync.first_stage", "port_reset_sync.second_stage"]
reason = "register port reset pin on clk_core, which resets the core's acknowledge level with the bridge, released at a clk_core edge"

[[crossing]]
scheme = "reset"
from   = ["port_reset_sync.distribution[1]", "port_reset_sync.second_stage"]
reason = "both forms of the port reset on clk_core mask the acknowledge level ahead of the bridge's acknowledge synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["bridge.held_write", "bridge.held_address", "bridge.held_write_data"]
to     = ["core_regs.captured_write", "core_regs.captured_address", "core_regs.captured_write_data"]
reason = "held by the bridge while the request level is high; captured when the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from   = ["core_regs.read_data"]
to     = ["bridge.reg_rdata"]
reason = "held by the core while the acknowledge level is high; captured when the synchronized acknowledge is first seen"
