# ==============================================================================
# torne_sas.toml  -  TORNE-SAS sign-off configuration
# ==============================================================================

include = "signoff/torne_sas.limits.toml"
design  = "design.json"

# The timing of a stage before the final one: -D stage=12_eco
[vars]
stage = "final"

[files]
synth = "build/torne_sas/1_synth.v"
odb   = "build/torne_sas/$stage.odb"
gds   = "build/torne_sas/final.gds"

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
# Port budgets set by the project
# ------------------------------------------------------------------------------

# Scan ports get half of each chain's clock period outside: 444 ps against
# core_clk in func (chain 15, on ring_clk, has 5 ns in the SDC), 5 ns in shift
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Shift mode keeps the functional budgets of the data ports
[[timing.port]]
name      = ["query_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name      = ["stream_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["fetch_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's models are a stub (128x64) and an OR of writes (256x128)
[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan cells after floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["fetch_data[28]", "fetch_data[29]", "fetch_data[30]"]
reason = "bits 30 to 28 of a fetch request are specified as zero"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "scan_mode only selects the shift mode's case analysis, because every flop shifts through its own scan input and no test logic depends on it"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each sampled by its own domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_config.request", "u_ring_config.acknowledge", "u_ring_config.need"]
reason = "four-phase configuration handshake between ring_clk and core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_config.hold_data"]
reason = "the core copies the hold register only while the synchronized request is high and its acknowledge low, at least two core_clk edges after it first samples the request; the hold register is written only at the edge that raises the request and not again until the handshake is idle"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
