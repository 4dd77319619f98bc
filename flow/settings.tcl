# ------------------------------------------------------------------------------
# settings.tcl
# Kit paths and flow settings shared by every stage
# ------------------------------------------------------------------------------

# ==============================================================================
# Design and folders
# ==============================================================================
set design_name  tcspc_backend
set build_dir    build/$design_name
set report_dir   $build_dir/reports
set runtime_dir  $build_dir/runtime
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ==============================================================================
# Kit
# ==============================================================================
set kit_dir      $::env(PDK_ROOT)/sky130A/libs.ref
set cell_dir     $kit_dir/sky130_fd_sc_hd
set sram_dir     $kit_dir/sky130_sram_macros
set sram_master  sky130_sram_2kbyte_1rw1r_32x512_8

set tech_lef     $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef     $cell_dir/lef/sky130_fd_sc_hd.lef
set lib_slow     $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set lib_fast     $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set lib_typical  $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

set sram_lef     $sram_dir/lef/$sram_master.lef
set sram_lib     $sram_dir/lib/${sram_master}_TT_1p8V_25C.lib

# The macro's views are patched into run-time copies (see floorplan.tcl).
set sram_lef_runtime $runtime_dir/$sram_master.lef
set sram_lib_runtime $runtime_dir/${sram_master}_TT_1p8V_25C.lib

# ==============================================================================
# Synthesis
# ==============================================================================
set clock_period_ps 12500

# Flops map only to types with a scan twin; the RTL's own kit cells are the
# only latches and clock gates
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_8
    sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_1
    sky130_fd_sc_hd__edfxbp_1
    sky130_fd_sc_hd__dfrtn_1
    sky130_fd_sc_hd__dfbbn_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__sdlclkp_*
    sky130_fd_sc_hd__dlx*
    sky130_fd_sc_hd__dlr*
}
set tie_cell        sky130_fd_sc_hd__conb_1
set buffer_cell     sky130_fd_sc_hd__buf_4

# ==============================================================================
# Floorplan
# ==============================================================================
set target_utilization   0.46
set aspect_ratio         1.5
set site_name            unithd
set row_height           2.72
set tap_cell             sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance         14
set macro_halo           10.0
set sram_spacing         60.0
set sram_top_pitch       6.9
set sram_top_offset      0.8
set signal_layers        met1-met4
set clock_layers         met3-met4
set pin_layer_horizontal met3
set pin_layer_vertical   met2

# ==============================================================================
# Power grid
# ==============================================================================
set power_net  VPWR
set ground_net VGND

# ==============================================================================
# Placement
# ==============================================================================
set place_density      0.60
set scan_chain_count   16
set scan_out_gate_cell sky130_fd_sc_hd__and2_4

# Repair and the clock tree may use any cell but probes and low-power cells
set resizer_dont_use {
    sky130_fd_sc_hd__probe_p_8
    sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
}

# ==============================================================================
# Clock tree
# ==============================================================================

# One buffer type for every level of the tree
set clock_buffer      sky130_fd_sc_hd__clkbuf_16
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_16

# Fanout and width of each level: sinks per leaf, leaves per tap, ring taps
# per group and branches per spine buffer. Leaves of 24 sinks over up to
# 350 um gave 172 ps of clock-pin slew at typical in run 05, and over up to
# 250 um still 173 ps on 92 pins in run 06, against the limit of 150.
set clock_leaf_size     24
set clock_leaf_span     170.0
set clock_tap_size      4
set clock_tap_span      500.0
set clock_free_tap_span 900.0
set clock_group_size    3
set clock_spine_size    7
set clock_spine_span    1e6

# A branch whose leaves arrive this much (ns) before the latest gets one
# delay buffer for each pad delay of its lead, for at most this many rounds
set clock_balance_step   0.20
set clock_balance_rounds 2

# Delay (ns) of one lightly loaded clkbuf_16 at the slow corner on routed
# wires, the step of the tree's and the ECO's clock balance
set clock_pad_delay      0.22

# Hold margin (ns) of the repair after the tree, in each mode and corner
set hold_margin 0.10

# Margins (percent of the limit) of the repair on global routes
set route_slew_margin 25
set route_cap_margin  20

# Margins of the ECO's repair on extracted parasitics: slack (ns) for hold,
# percent of the limit for slew and capacitance
set eco_hold_margin  0.10
set eco_slew_margin  10
set eco_cap_margin   10

# Resistance (kohm) and capacitance (pF) per micron of each routing layer,
# the installed sky130hd platform's values correlated to extraction. Global
# route estimates need the lower layers too: clock drops ran on met1 and met2.
set layer_resistance  {li1 7.176e-02 met1 8.929e-04 met2 8.929e-04 met3 1.567e-04 met4 1.567e-04}
set layer_capacitance {li1 1.499e-04 met1 1.72375e-04 met2 1.36233e-04 met3 2.14962e-04 met4 1.48128e-04}

# ==============================================================================
# Routing
# ==============================================================================

# Share of each layer's tracks held back from global routing
set global_route_adjustments {met1 0.40 met2 0.30 met3 0.15 met4 0.15}

set diode_cell sky130_fd_sc_hd__diode_2
set fill_cells {
    sky130_fd_sc_hd__decap_12
    sky130_fd_sc_hd__decap_8
    sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}

# The kit's OpenRCX rules for each corner, as sign-off extracts. With the
# platform's single set the flow read hold at ss 0.48 ns better than
# sign-off did in run 04's trial.
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rules [dict create \
    slow    $rcx_dir/rules.openrcx.sky130A.max.calibre \
    typical $rcx_dir/rules.openrcx.sky130A.nom.calibre \
    fast    $rcx_dir/rules.openrcx.sky130A.min.calibre]
