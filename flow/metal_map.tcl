# ------------------------------------------------------------------------------
# metal_map.tcl
# Metal change patch mapped onto spare logic gates
# ------------------------------------------------------------------------------
yosys -import
source flow/settings.tcl

set metal_dir  [expr {[info exists ::env(METAL_DIR)] ? $::env(METAL_DIR) : "$build_dir/metal"}]
set patch_file [expr {[info exists ::env(METAL_PATCH)] ? $::env(METAL_PATCH) : "$metal_dir/metal_patch.v"}]
set check_file [expr {[info exists ::env(METAL_CHECK)] ? $::env(METAL_CHECK) : "$metal_dir/metal_check.v"}]
set mapped_file $metal_dir/metal_patch_mapped.v
file mkdir $metal_dir

# A hand-edited netlist given in METAL_MAPPED is checked in place of a
# new mapping
set check_only [expr {[info exists ::env(METAL_MAPPED)] && $::env(METAL_MAPPED) ne ""}]
if {$check_only} {
    set mapped_file $::env(METAL_MAPPED)
}

# ==============================================================================
# Spare types
# ==============================================================================

# ABC may use the cluster's logic gates alone. Ties come from hilomap.
set logic_types {
    sky130_fd_sc_hd__inv_2
    sky130_fd_sc_hd__buf_2
    sky130_fd_sc_hd__nand2_2
    sky130_fd_sc_hd__nor2_2
    sky130_fd_sc_hd__and2_2
    sky130_fd_sc_hd__or2_2
    sky130_fd_sc_hd__a21oi_2
    sky130_fd_sc_hd__o21ai_2
    sky130_fd_sc_hd__mux2_2
    sky130_fd_sc_hd__xor2_2
}
array set per_cluster $spare_cluster
set cluster_logic 0
foreach type $logic_types {
    if {![info exists per_cluster($type)]} {
        error "metal_map: $type is not a spare type"
    }
    incr cluster_logic $per_cluster($type)
}
set allowed_types [lsort -unique [concat [dict keys $spare_cluster] [list $tie_cell]]]

# ==============================================================================
# Liberty copies
# ==============================================================================

# Run-time copy of the slow view with the library header and the given
# cells alone
proc write_liberty {path types} {
    global lib_slow
    set input  [open $lib_slow r]
    set output [open $path w]
    set depth 0
    set keep  1
    set kept  {}
    while {[gets $input line] >= 0} {
        if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            set keep [expr {$cell in $types}]
            if {$keep} {
                lappend kept $cell
            }
        }
        if {$keep} {
            puts $output $line
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth <= 1} {
            set keep 1
        }
    }
    close $input
    close $output
    if {[llength $kept] != [llength $types]} {
        error "metal_map: the slow view holds [llength $kept] of the [llength $types] cells for $path"
    }
}

proc cell_count {args} {
    set text [string trim [tee -q -s result.string select -list {*}$args]]
    if {$text eq ""} {
        return 0
    }
    return [llength [split $text "\n"]]
}

set spare_lib $metal_dir/spare_logic.lib
set model_lib $metal_dir/spare_models.lib
write_liberty $spare_lib $logic_types
write_liberty $model_lib [concat $logic_types [list $tie_cell]]

# ==============================================================================
# Mapping
# ==============================================================================
if {!$check_only} {
    read_liberty -lib $lib_slow
    read_verilog -noautowire $patch_file
    hierarchy -check -top metal_patch
    synth -top metal_patch -flatten -noabc
    opt -purge

    # Area mapping alone, since the spare count binds and every gate is _2
    abc -liberty $spare_lib -script "+strash;dch,-f;map,-a;topo"
    opt_clean -purge
    hilomap -hicell $tie_cell HI -locell $tie_cell LO
    opt_clean -purge
    tee -o $metal_dir/metal_map_check.txt check -assert -mapped
    tee -o $metal_dir/metal_map_stat.txt stat -liberty $spare_lib
    write_verilog -noattr -noexpr $mapped_file
    design -reset
}

# ==============================================================================
# Cell types
# ==============================================================================
read_liberty -lib $lib_slow
read_verilog -noautowire $mapped_file
hierarchy -check -top metal_patch

set total [cell_count t:*]
set counted 0
set clusters 0
set logic_count 0
set handle [open $metal_dir/metal_patch_cells.txt w]
puts $handle [format "%-32s %6s %12s %9s" "cell" "count" "per cluster" "clusters"]
foreach type $allowed_types {
    set count [cell_count t:$type]
    incr counted $count
    if {$count == 0} continue
    if {[info exists per_cluster($type)]} {
        set need [expr {($count + $per_cluster($type) - 1) / $per_cluster($type)}]
        set clusters [expr {max($clusters, $need)}]
        puts $handle [format "%-32s %6d %12d %9d" $type $count $per_cluster($type) $need]
    } else {
        puts $handle [format "%-32s %6d %12s %9s" $type $count "-" "-"]
    }
    if {$type in $logic_types} {
        incr logic_count $count
    }
}
puts $handle ""
puts $handle [format "%-32s %6d" "logic gates" $logic_count]
puts $handle [format "%-32s %6d" "logic gates per cluster" $cluster_logic]
puts $handle [format "%-32s %6d" "clusters by gate total" [expr {($logic_count + $cluster_logic - 1) / $cluster_logic}]]
puts $handle [format "%-32s %6d" "clusters by scarcest type" $clusters]
close $handle
set file [open $metal_dir/metal_patch_cells.txt]
puts [read $file]
close $file

if {$counted != $total} {
    set others [list t:*]
    foreach type $allowed_types {
        lappend others t:$type %d
    }
    error "metal_map: [expr {$total - $counted}] cells of other types: [tee -q -s result.string select -list {*}$others]"
}

# Clusters that the layout stage can reach, from METAL_CLUSTERS. Each type
# must fit in that many clusters' worth of its kind.
if {[info exists ::env(METAL_CLUSTERS)] && $::env(METAL_CLUSTERS) ne ""} {
    if {$clusters > $::env(METAL_CLUSTERS)} {
        error "metal_map: the patch needs $clusters clusters by its scarcest type, $::env(METAL_CLUSTERS) are within reach"
    }
    puts "metal_map: fits in $::env(METAL_CLUSTERS) clusters"
} else {
    puts "metal_map: cluster reach not given (METAL_CLUSTERS), so not judged"
}
design -reset

# ==============================================================================
# Equivalence with the patch module
# ==============================================================================

# Cells take their Liberty functions, so that both sides flatten to logic
read_liberty $model_lib
read_verilog -noautowire $patch_file
yosys rename metal_patch metal_gold
read_verilog -noautowire $mapped_file
hierarchy -check
yosys proc
flatten
opt_clean
equiv_make metal_gold metal_patch metal_equiv
hierarchy -top metal_equiv
equiv_simple
tee -o $metal_dir/metal_map_equiv.txt equiv_status -assert
design -reset

# ==============================================================================
# Patch in its context
# ==============================================================================

# The base with the mapped patch in place, against the changed netlist at
# every changed register pin and port
read_liberty $model_lib
read_verilog -noautowire $mapped_file
read_verilog -noautowire $check_file
hierarchy -check -top metal_check
yosys proc
flatten
opt_clean
tee -o $metal_dir/metal_map_context.txt sat -prove mismatch 0 -verify -show-inputs

puts "metal_map: $total cells, $logic_count logic gates, patch equivalent to its module and to the changed netlist"
