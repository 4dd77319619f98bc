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

# The SRAM's Liberty view limits the slew at its address and write-mask
# inputs to 0.04 ns, which no cell of the kit meets at a macro pin; the flow
# reads a run-time copy without that limit
[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the macro's characterized 0.04 ns input slew limit is met by no sky130_fd_sc_hd driver; these pins are held to the SDC's 1.0 ns"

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

# ==============================================================================
# Crossings
# ==============================================================================

# Test mode holds every reset net inactive after the synchronizers, so in shift
# the reset ports only reach the synchronizer flops, which the tester holds
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_main_n", "rst_cfg_n"]
reason = "the tester holds both resets inactive during scan; test_mode bypasses the synchronized reset nets"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_main_n", "rst_cfg_n"]
reason = "asynchronous reset inputs, released through two-stage reset synchronizers"

# Each domain's running flag tells the other domain that it is out of reset
[[crossing]]
scheme = "reset"
from   = ["u_clock_reset.main_running_reg", "u_clock_reset.ring_running_reg"]
reason = "reset state of one domain, seen by the other through a two-stage synchronizer"

# Requests, acknowledges, update strobes and status levels
[[crossing]]
scheme = "synchroniser"
from   = ["g_lane[*].u_lane.snap_acknowledge_reg", "g_lane[*].u_node.snap_request_reg",
          "u_frame_control.acquisition_active_reg", "u_frame_control.drain_status_reg", "u_register_ring.config_update_reg",
          "u_register_ring.main_request_reg", "u_ring_bridge.clear_busy_status_reg",
          "g_lane[*].u_node.channel_busy_reg",
          "u_ring_bridge.main_acknowledge_reg"]
reason = "four-phase request and acknowledge levels, the configuration update toggle, the nodes' busy flags and status levels, each into a two-stage synchronizer"

# Held words, captured only when their synchronized strobe or handshake says so
[[crossing]]
scheme = "qualified"
from   = ["u_register_ring.acquire_enable_reg", "u_register_ring.laser_period_minus_one[*]_reg",
          "u_register_ring.window_start[*]_reg", "u_register_ring.bin_shift[*]_reg"]
reason = "configuration held in the ring and loaded by the main domain on its synchronized config_update toggle. The load at the third clk_main edge after a main reset is not tied to a toggle and can meet a change. The toggle that follows every change (a ring write's, or the one at the end of a ring reset) reloads the words before acquisition can start."

[[crossing]]
scheme = "qualified"
from   = ["u_register_ring.main_request_gain_reg", "u_register_ring.main_request_write_reg",
          "u_register_ring.main_request_address[*]_reg", "u_register_ring.main_request_data[*]_reg"]
reason = "request words held while main_request is high, taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge.main_reply_data[*]_reg", "u_ring_bridge.main_reply_status[*]_reg"]
reason = "reply words held while main_acknowledge is high, taken after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["g_lane[*].u_node.channel_enable[*]_reg", "g_lane[*].u_node.channel_low_limit[*]_reg"]
reason = "channel settings held in the node and loaded by the lane only while the node's busy flag, synchronized on clk_main, is low, and the flag rises one clk_cfg period before each change"

[[crossing]]
scheme = "qualified"
from   = ["g_lane[*].u_node.snap_take_reg"]
reason = "snapshot kind held while snap_request is high, used after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["g_lane[*].u_lane.snapshot_value[*]_reg"]
reason = "snapshots held while snap_acknowledge is high, taken after the synchronized acknowledge"
