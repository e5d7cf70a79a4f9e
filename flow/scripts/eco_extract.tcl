# ============================================================================
# eco_extract.tcl   Parasitics of a routed database for the ECO
# ============================================================================

# Extraction runs in a session of its own, because the router broke
# connectivity (checkConnectivity errors, then a crash) on nets of a
# database that had been extracted in the same session.
source [file dirname [info script]]/load_design.tcl
read_db $::env(ECO_INPUT)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
