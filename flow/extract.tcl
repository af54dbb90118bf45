# Extraction of a routed database in a session of its own, since extraction
# drops the router's patches from the database it runs in. Reads
# $BUILD_DIR/$EXTRACT_STAGE.odb and writes $BUILD_DIR/$EXTRACT_STAGE.spef.
source [file join [file dirname [info script]] common.tcl]

set stage $::env(EXTRACT_STAGE)
read_db $build/$stage.odb
read_libraries SS
set_flow_rc
# The kit has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
