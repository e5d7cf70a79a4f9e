# ==============================================================================
# menai_hre.toml   Sign-off configuration of the implementation
# ==============================================================================

include = "signoff/menai_hre.limits.toml"
design  = "design.json"
patience = 3

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each taken through a two-stage reset synchronizer of its clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port_reg/request_level", "u_register_port_core/acknowledge_level"]
reason = "four-phase handshake levels between reg_clk and core_clk"

[[crossing]]
scheme   = "qualified"
from     = ["u_register_port_reg/held_write", "u_register_port_reg/held_address", "u_register_port_reg/held_write_data", "u_register_port_core/response_data", "u_register_port_core/response_error"]
gated_by = ["u_register_port_core/u_request_sync", "u_register_port_reg/u_acknowledge_sync"]
reason   = "command and response registers held stable from before their level changes until after it is seen"
