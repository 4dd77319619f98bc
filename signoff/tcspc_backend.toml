# ------------------------------------------------------------------------------
# tcspc_backend.toml
# Sign-off configuration of the flat block
# ------------------------------------------------------------------------------

include = "signoff/tcspc_backend.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/tcspc_backend/1_synth.v"
odb   = "build/tcspc_backend/final.odb"
gds   = "build/tcspc_backend/final.gds"

# ==============================================================================
# Modes
# ==============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==============================================================================
# Macros
# ==============================================================================
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/tcspc_backend/runtime/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["model/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# ==============================================================================
# Scan
# ==============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops before placement and the chains are stitched after it, so the RTL and the synthesized netlist hold the scan ports unconnected"

# ==============================================================================
# Simulation
# ==============================================================================
[power]
workload = "test=workload"

# ==============================================================================
# Port budgets beyond the specification's
# ==============================================================================

# Scan ports in functional mode, on clk_main; scan_en is held low there
[[timing.port]]
name      = ["scan_in*", "scan_en"]
modes     = ["func"]
input_ns  = [0.0, 2.5]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 2.5]

# Shift mode: the held-low forwarded clocks reach no register, so their zero
# delays only mark them constrained
[[timing.port]]
name      = ["lane_clk", "rd_clk"]
modes     = ["shift"]
output_ns = [0.0, 0.0]

# Shift mode: the tester applies and strobes every port at 20 ns on the 50 ns clk_main
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads of every port, both modes
[[timing.port]]
name      = ["*"]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20
