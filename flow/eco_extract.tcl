# Parasitic extraction for the ECO stage, in a session of its own. The extractor orders every net's wire in
# the database that it reads, which joins the router's segments into paths and drops its patches; run C7's
# ECO extracted in its own session and wrote those wires out, and 26,297 nets of its final database
# differed from the routed one, with 11,000 markers in the sign-off routing check. This session writes
# only the SPEF.
set flow_dir [file dirname [info script]]
source $flow_dir/settings/design.tcl
read_db $::env(RLA_ECO_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RLA_ECO_SPEF)
