# ==============================================================================
# torne_sas_eco1.toml  -  Release 1.2 sign-off configuration (functional ECO)
# ==============================================================================

include = "signoff/torne_sas.limits.toml"
design  = "eco/design.json"

# The patched sources, the resynthesized netlist and the ECO's final layout
[files]
synth = "build/eco1/1_synth.v"
odb   = "build/eco1/final.odb"
gds   = "build/eco1/final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# Release 1.1's final database, linked into the ECO's build once its DEF and
# netlist match the recorded hashes
# The eight cells removed are the gates of table_write_data[0]'s old cone
# that fed nothing else once the new cone drove the register
[frozen]
start  = "build/eco1/start/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "V8", "M9"]
except = ["u_lut_builder._14195_", "u_lut_builder._14196_", "u_lut_builder._14197_", "u_lut_builder._14198_",
          "u_lut_builder._14199_", "u_lut_builder._14200_", "u_lut_builder._14201_", "u_lut_builder._14202_"]
reason = "release 1.2 changes the function by a patch of the integrated layout; the cells under except were swept as dead logic"

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

# No start cell moves, and no more nets change than the 184 whose pins the
# patch changed: 142 new nets, 34 nets that gained or lost a pin, and 8 that
# went with the dead gates. The rest is recorded.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 184

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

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
reason = "the core copies the hold register only while the synchronized request is high and its acknowledge low, and the hold register does not change during a handshake"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
