# ------------------------------------------------------------------------------
# scan_replace.tcl
# Swap every flip-flop for its scan twin
# ------------------------------------------------------------------------------

# Each sky130_fd_sc_hd__df* flop becomes sky130_fd_sc_hd__sdf* of the same
# drive and name, with SCE on scan_en. SCD stays open until placement stitches
# the chains. The scan twin has two more pins, so odb cannot swap the master in
# place: the flop is rebuilt under its own name and its nets reconnected.
set scan_enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
    error "port scan_en has no net"
}

set scan_flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master_name -> flop_type]} continue
    set scan_master [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop_type]
    if {$scan_master eq "NULL"} {
        error "no scan flop for [$inst getName] ($master_name)"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [ord::get_db_block] $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable_net
    incr scan_flop_count
}

set plain_flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sky130_fd_sc_hd__df} [[$inst getMaster] getName]]} {
        incr plain_flop_count
    }
}
if {$plain_flop_count > 0} {
    error "$plain_flop_count sequential cells were left without scan"
}
puts "scan_replace: $scan_flop_count flops swapped to scan flops"
