# ECO on the routed database: slew, capacitance and hold repair on extracted parasitics, then one
# incremental route. The clock roots that run E1 also changed here are now built in the tree stage. The
# stage is not in the chain to the final database, since its routing failed in run E1.
set flow_dir [file dirname [info script]]
source $flow_dir/settings/design.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/kit.tcl
source $flow_dir/report.tcl
source $flow_dir/eco_common.tcl
set out $::env(RLA_STAGE_DIR)
set reports $::env(RLA_REPORT_DIR)

eco_open
set db [ord::get_db]
set block [ord::get_db_block]

# The router's last markers lie on these nets, where the context-state SRAMs of neighbouring slices face
# each other; they are routed again with the rest
set marker_nets {g_slice[0].u_slice.state_rdata[0] g_slice[2].u_slice.state_rdata[0]}
foreach name $marker_nets {
  eco_find_net $name
}
eco_record

# Extracted parasitics of the routed layout. A net that the repair changes loses its extracted values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/start.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $out/start.spef
}
set summary [list [timing_summary extracted]]
puts [lindex $summary end]

set eco_slew_margin_pct 15
set eco_cap_margin_pct 15
set eco_hold_margin_ps 15
set eco_setup_margin_ps 10
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct
repair_timing -hold -hold_margin $eco_hold_margin_ps
if {[sta::worst_slack -max] < $eco_setup_margin_ps} {
  repair_timing -setup -setup_margin $eco_setup_margin_ps
}
lappend summary [timing_summary repaired]
puts [lindex $summary end]

eco_legalize
write_db $out/placed.odb
eco_finish $summary [eco_route $marker_nets $reports/eco_drc.rpt] $reports/eco.rpt
