# ------------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis to sky130_fd_sc_hd at the slow corner
# ------------------------------------------------------------------------------
yosys -import
source flow/settings.tcl
file mkdir $build_dir $report_dir

# ==============================================================================
# Read
# ==============================================================================

# Kit cells that the RTL instantiates and the SRAM macro stay black boxes
read_liberty -lib -overwrite $lib_slow
read_liberty -lib $sram_lib

set rtl_dir   [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set rtl_files [lsort [glob $rtl_dir/*.sv]]
set slang_arguments [list --top $design_name -D SYNTHESIS --ignore-assertions --keep-hierarchy]
if {[info exists ::env(RATE_COUNTER_WIDTH)] && $::env(RATE_COUNTER_WIDTH) ne ""} {
    lappend slang_arguments -G RATE_COUNTER_WIDTH=$::env(RATE_COUNTER_WIDTH)
}
read_slang {*}$slang_arguments {*}$rtl_files
hierarchy -check -top $design_name

# ==============================================================================
# Generic synthesis
# ==============================================================================

# ABC runs once, below, on the flat design with the Liberty view and a
# delay target. The hierarchy is kept until the flops are mapped, so that each
# flop takes the name of its register inside its own module; flattened first,
# a flop would take the name of whatever net it drives at the top.
synth -top $design_name -noabc
opt -purge

splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ==============================================================================
# Mapping
# ==============================================================================
set dont_use_arguments {}
foreach cell $dont_use_cells {
    lappend dont_use_arguments -dont_use $cell
}
dfflibmap -liberty $lib_slow {*}$dont_use_arguments
flatten
opt -purge

set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $handle "set_load 0.005"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $lib_slow {*}$dont_use_arguments \
    -constr $constraint_file -D $clock_period_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf $buffer_cell A X

# ==============================================================================
# Reports and netlist
# ==============================================================================
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $lib_slow -liberty $sram_lib

set all_cells    [llength [split [string trim [tee -q -s result.string select -list t:*]] "\n"]]
set macro_cells  [llength [split [string trim [tee -q -s result.string select -list t:$sram_master]] "\n"]]
set buffer_cells [llength [split [string trim [tee -q -s result.string select -list t:*__buf_* t:*__clkbuf_*]] "\n"]]
set tie_cells    [llength [split [string trim [tee -q -s result.string select -list t:$tie_cell]] "\n"]]
set handle [open $report_dir/synth_cells.txt w]
puts $handle [format "%-34s %8d" "all cells" $all_cells]
puts $handle [format "%-34s %8d" "macros" $macro_cells]
puts $handle [format "%-34s %8d" "buffers" $buffer_cells]
puts $handle [format "%-34s %8d" "ties" $tie_cells]
puts $handle [format "%-34s %8d" "logic cells (no buffers, ties)" [expr {$all_cells - $macro_cells - $buffer_cells - $tie_cells}]]
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
