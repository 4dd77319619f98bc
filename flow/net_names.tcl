# ------------------------------------------------------------------------------
# net_names.tcl
# Suffix for nets named like a cell
# ------------------------------------------------------------------------------

# Yosys cannot read a netlist in which a cell and a net share a name, and a
# SPEF node of such a net reads as a pin of the cell, so these nets take a
# suffix before extraction and output
foreach net [[ord::get_db_block] getNets] {
    if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
    }
}
