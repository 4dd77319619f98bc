# ------------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed database at one corner
# ------------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $thread_count

# Extraction rewrites the router's patches in the database it reads, and
# its result reaches the timer only through a SPEF, so it runs in a session
# of its own and hands the ECO and the stage timing a SPEF file
set stage  $::env(EXTRACT_STAGE)
set corner $::env(EXTRACT_CORNER)
if {![dict exists $extraction_rules $corner]} {
    error "EXTRACT_CORNER is '$corner', not slow, typical or fast"
}
read_db $build_dir/$stage.odb
source flow/net_names.tcl
extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
write_spef $build_dir/${stage}_$corner.spef
