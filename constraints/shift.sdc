# ------------------------------------------------------------------------------
# shift.sdc
# Scan mode constraints of tcspc_backend, shift and capture
# ------------------------------------------------------------------------------

# Sourced once before the clock tree and again after it with
# ::clock_tree_built 1, when clocks propagate and port delays count from the
# registers' mean clock arrival.
set clock_tree_ready [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ==============================================================================
# clk_main
# ==============================================================================

# Every chain shifts on clk_main: the clock gates are open and the ring's
# clock mux passes clk_main, so no other clock exists in this mode
create_clock -name clk_main -period 50.0 [get_ports clk_main]
set_clock_uncertainty -setup 1.5  [get_clocks clk_main]
set_clock_uncertainty -hold  0.05 [get_clocks clk_main]
if {$clock_tree_ready} {
    set_propagated_clock [all_clocks]
}

# On-chip variation; the SRAM has only a typical view and takes twice the margin
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ==============================================================================
# Mode
# ==============================================================================

# Scan mode: clock gates open, the ring on clk_main, reset nets held
# inactive and the forwarded clocks held low. scan_en stays free, so both
# shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# The ring's clock mux selects clk_main in this mode. The timer does not prune
# the unselected input from a mux that case analysis holds, so the clk_cfg
# arc is cut here.
set_disable_timing -from A0 -to X [get_cells u_clock_reset.u_clock_mux_ring.u_cell]

# ==============================================================================
# Electrical
# ==============================================================================
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.0 [current_design]

# ==============================================================================
# Port budgets, all on clk_main
# ==============================================================================
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_main]

# Scan ports, west edge
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$outside -max 20.0 $scan_inputs
set_input_delay  {*}$outside -min 0.0  $scan_inputs
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[*]}]

# Functional ports in capture, applied and strobed by the tester
set capture_inputs [get_ports {lane_valid[*] lane_channel[*] lane_phase[*] lane_code[*] rd_ready sync cfg_in_data[*] cfg_in_frame}]
set capture_outputs [get_ports {lane_dither[*] rd_data[*] rd_valid rd_last cfg_out_data[*] cfg_out_frame}]
set_input_delay  {*}$outside -max 20.0 $capture_inputs
set_input_delay  {*}$outside -min 0.0  $capture_inputs
set_output_delay {*}$outside -max 20.0 $capture_outputs
set_output_delay {*}$outside -min 0.0  $capture_outputs

# The idle clk_cfg pin and the held-low forwarded clock pins reach no
# register; their delays only mark them as constrained ports.
set_input_delay  {*}$outside -max 20.0 [get_ports clk_cfg]
set_input_delay  {*}$outside -min 0.0  [get_ports clk_cfg]
set_output_delay 0.0 -clock clk_main [get_ports {lane_clk rd_clk}]

# ==============================================================================
# Asynchronous inputs
# ==============================================================================

set reset_ports [get_ports {rst_main_n rst_cfg_n}]
set_input_delay 0.0 -clock clk_main $reset_ports

# Each reset port enters only its reset synchronizer, whose output test mode
# overrides, so the port needs a bound and no hold check
set_max_delay 12.5 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
