# Extraction of a routed database into a SPEF, in a session of its own
# Extraction drops the router's patches from the database in memory. The first ECO of run route-9 extracted in its
# own session after routing again and then wrote a database with 2,053 patch shapes, where route-8's routed database
# has 15,059. So a stage that goes on to write its database extracts in a child session.
source flow/common.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
