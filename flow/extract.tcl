# ------------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed database for the ECO rounds
# ------------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $thread_count

# Extraction rewrites the router's patches in the database it reads, so it
# runs in a session of its own and hands the ECO a SPEF file
set stage $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb
source flow/net_names.tcl
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$stage.spef
