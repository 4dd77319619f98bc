# ------------------------------------------------------------------------------
# func.sdc
# Functional mode constraints of tcspc_backend
# ------------------------------------------------------------------------------

# Sourced once before the clock tree and again after it with
# ::clock_tree_built 1, when clocks propagate and port delays count from the
# registers' mean clock arrival.
set clock_tree_ready [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ==============================================================================
# clk_main and its divided clocks
# ==============================================================================
create_clock -name clk_main -period 12.5 [get_ports clk_main]

# clk_adc is clk_main passed once in four cycles by each lane's clock gate
create_generated_clock -name clk_adc -source [get_ports clk_main] -edges {1 2 9} \
    [get_pins {g_lane[*].u_lane.u_clock_gate.u_cell*/GCLK}]

# clk_rd is clk_main passed every other cycle by the drain's readout gate
create_generated_clock -name clk_rd -source [get_ports clk_main] -edges {1 2 5} \
    [get_pins {u_drain.u_clock_gate_rd.u_cell*/GCLK}]

# Forwarded clocks, retimed from the phase counter beside their pins
create_generated_clock -name clk_adc_fwd -source [get_ports clk_main] -divide_by 4 [get_ports lane_clk]
create_generated_clock -name clk_rd_fwd  -source [get_ports clk_main] -divide_by 2 [get_ports rd_clk]

set_clock_uncertainty -setup 0.375 [get_clocks clk_main]
set_clock_uncertainty -setup 0.75  [get_clocks {clk_rd clk_rd_fwd}]
set_clock_uncertainty -setup 1.5   [get_clocks {clk_adc clk_adc_fwd}]

# ==============================================================================
# clk_cfg
# ==============================================================================
create_clock -name clk_cfg -period 100.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 3.0 [get_clocks clk_cfg]

# The ring's clock mux selects clk_cfg in this mode. The timer does not prune
# the unselected input from a mux that case analysis holds, so the clk_main
# arc is cut here to keep clk_main off the ring's registers.
set_disable_timing -from A1 -to X [get_cells u_clock_reset.u_clock_mux_ring.u_cell]

# ==============================================================================
# All clocks
# ==============================================================================
set_clock_uncertainty -hold 0.05 [all_clocks]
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

# Functional mode: clock gates follow their enables, the ring runs on
# clk_cfg, resets are not bypassed and the forwarded clocks toggle
set_case_analysis 0 [get_ports test_mode]

# The flow leaves scan_en free so that shift paths get hold repair; any other
# reader of this file times the functional mode with scan_en low.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    # Functional mode: scan flops take their D input
    set_case_analysis 0 [get_ports scan_en]
}

# ==============================================================================
# Electrical
# ==============================================================================
# A timing model written with a driving cell counts that cell into every
# arc, which makes hold at the next level look better than it is.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_transition 1.0 [current_design]

# ==============================================================================
# Port budgets
# ==============================================================================
source /opt/signoff/sdc.tcl

# Lane port, south edge, on the forwarded clk_adc
set lane_inputs [get_ports {lane_valid[*] lane_channel[*] lane_phase[*] lane_code[*]}]
set outside [at_mean_arrival clk_adc_fwd]
set_input_delay  {*}$outside -max 24.0 $lane_inputs
set_input_delay  {*}$outside -min 0.0  $lane_inputs
set_output_delay {*}$outside -max 20.0 [get_ports {lane_dither[*]}]
set_output_delay {*}$outside -min 0.0  [get_ports {lane_dither[*]}]

# Readout port, east edge, on the forwarded clk_rd
set readout_outputs [get_ports {rd_data[*] rd_valid rd_last}]
set outside [at_mean_arrival clk_rd_fwd]
set_input_delay  {*}$outside -max 10.0 [get_ports rd_ready]
set_input_delay  {*}$outside -min 0.0  [get_ports rd_ready]
set_output_delay {*}$outside -max 11.0 $readout_outputs
set_output_delay {*}$outside -min 0.0  $readout_outputs

# Time-zero sync and scan ports, west edge, on clk_main. scan_en is static in
# this mode, so its budget leaves the period to the buffer tree into every flop.
set scan_inputs [get_ports {scan_in[*] scan_en}]
set outside [at_mean_arrival clk_main]
set_input_delay  {*}$outside -max 5.5  [get_ports sync]
set_input_delay  {*}$outside -min 0.0  [get_ports sync]
set_input_delay  {*}$outside -max 2.5  $scan_inputs
set_input_delay  {*}$outside -min 0.0  $scan_inputs
set_output_delay {*}$outside -max 2.5  [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[*]}]

# The forwarded clock pins carry the generated clocks, so no data path ends
# there; the delay only marks them as constrained outputs. Their insertion
# delay is measured on the clock tree.
set_output_delay 0.0 -clock clk_main [get_ports {lane_clk rd_clk}]

# Ring port, north edge, on clk_cfg
set ring_inputs  [get_ports {cfg_in_data[*] cfg_in_frame}]
set ring_outputs [get_ports {cfg_out_data[*] cfg_out_frame}]
set outside [at_mean_arrival clk_cfg]
set_input_delay  {*}$outside -max 45.0 $ring_inputs
set_input_delay  {*}$outside -min 0.0  $ring_inputs
set_output_delay {*}$outside -max 45.0 $ring_outputs
set_output_delay {*}$outside -min 0.0  $ring_outputs

# ==============================================================================
# Asynchronous inputs and crossings with clk_cfg
# ==============================================================================

# Every bound below is one clk_main period, so a word or a request settles
# well inside the two-stage synchronizer that qualifies it.
set crossing_bound      12.5
set reset_ports         [get_ports {rst_main_n rst_cfg_n}]
set synchronizer_inputs [get_pins {*stage_1_reg/D}]
set main_clocks         [get_clocks {clk_main clk_adc}]
set ring_held_words [get_cells {
    u_register_ring.acquire_enable_reg
    u_register_ring.laser_period_minus_one[*]_reg
    u_register_ring.window_start[*]_reg
    u_register_ring.bin_shift[*]_reg
    u_register_ring.main_request_write_reg
    u_register_ring.main_request_gain_reg
    u_register_ring.main_request_address[*]_reg
    u_register_ring.main_request_data[*]_reg
    g_lane[*].u_node.channel_enable[*]_reg
    g_lane[*].u_node.channel_low_limit[*]_reg
    g_lane[*].u_node.snap_take_reg
}]
set main_held_words [get_cells {
    u_ring_bridge.main_reply_data[*]_reg
    u_ring_bridge.main_reply_status[*]_reg
    g_lane[*].u_lane.snapshot_value[*]_reg
}]

set_input_delay 0.0 -clock clk_main [get_ports rst_main_n]
set_input_delay 0.0 -clock clk_cfg  [get_ports rst_cfg_n]

# Each reset port enters only its reset synchronizer, which synchronizes the
# release, so the port needs a bound and no hold check
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Synchronizer inputs from the ring into the main and lane domains, and back.
# The first stage resolves the asynchronous sample, so no hold check applies.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_cfg] -to $synchronizer_inputs
set_false_path -hold -from [get_clocks clk_cfg] -to $synchronizer_inputs
set_max_delay $crossing_bound -ignore_clock_latency -from $main_clocks -to $synchronizer_inputs
set_false_path -hold -from $main_clocks -to $synchronizer_inputs

# Held words from the ring need a bound and no hold check, since none changes
# within a clk_main cycle of an edge whose load is used. The main domain takes
# the configuration within three clk_main cycles of the ring's toggle, and the
# ring changes it no sooner than one clk_cfg period after the toggle. The load
# at the third clk_main edge after a main reset is not tied to a toggle and can
# meet a change. The toggle that follows every change (a ring write's, or the
# one at the end of a ring reset) reloads the words before acquisition can
# start. The request words and snap_take stay as they are while their request is
# high. A lane takes its CHANNEL words only while the node's busy flag,
# synchronized on clk_main, reads low, and the node raises that flag one clk_cfg
# period before each change of the words.
set_max_delay $crossing_bound -ignore_clock_latency -from $ring_held_words -to $main_clocks
set_false_path -hold -from $ring_held_words -to $main_clocks

# Held words into the ring (main replies and lane rate snapshots) are stable
# while their synchronized acknowledge is seen
set_max_delay $crossing_bound -ignore_clock_latency -from $main_held_words -to [get_clocks clk_cfg]
set_false_path -hold -from $main_held_words -to [get_clocks clk_cfg]

# The ring's scan chains start and end on scan ports timed on clk_main. These
# paths carry only shift data, which the shift mode times on one clock, so
# here they get a bound and no hold check. The chain outputs are gated by
# scan_en, so with scan_en held low only the flow, which leaves it free, has
# paths from the ring to them.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks clk_cfg]
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_ports {scan_out[*]}]
    set_false_path -hold -from [get_clocks clk_cfg] -to [get_ports {scan_out[*]}]
}

# scan_en switches only in scan mode, whose 50 ns period the shift mode
# times; with it held low here no path from it exists. The flow, which leaves
# it free for hold repair, bounds its setup by one shift period into every
# clock and keeps its hold checks. A multicycle would count the hold in
# clk_main cycles against the slower clocks and ask for hundreds of ns.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    set_max_delay 50.0 -from [get_ports scan_en]
}

# ==============================================================================
# Drain crossing, clk_main to clk_rd
# ==============================================================================

set drain_launch [get_cells {u_drain.entry_data*_reg u_drain.entry_last[*]_reg u_drain.write_pointer[*]_reg}]

# The launch buffer changes only on the clk_main edges that clk_rd shares and
# holds each word for two clk_main cycles (a testbench assertion checks the
# launch phase), so its paths into clk_rd get two cycles of setup, counted on
# clk_main, and keep their hold check on the shared edge.
set_multicycle_path 2 -setup -start -from $drain_launch -to [get_clocks clk_rd]
set_multicycle_path 1 -hold  -start -from $drain_launch -to [get_clocks clk_rd]
