# ECO on the routed database: slew, capacitance and hold repair on extracted parasitics, then a route of
# the touched nets alone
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

# The parasitics are extracted, so the margins cover only the sign-off extraction's own differences. Run
# E1's 15 ps of hold margin took 3,069 buffers and moved 7,397 cells.
set eco_slew_margin_pct 5
set eco_cap_margin_pct 5
set eco_hold_margin_ps 3
set eco_setup_margin_ps 3
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct
repair_timing -hold -hold_margin $eco_hold_margin_ps
if {[sta::worst_slack -max] < $eco_setup_margin_ps} {
  repair_timing -setup -setup_margin $eco_setup_margin_ps
}
lappend summary [timing_summary repaired]
puts [lindex $summary end]

# An ECO this large belongs in the stages before routing, and would route most of the die again
set eco_cell_limit 1000
set changed 0
foreach inst [$block getInsts] {
  if {![eco_unchanged $inst]} {
    incr changed
  }
}
if {$changed > $eco_cell_limit} {
  error "the ECO changed $changed cells, more than $eco_cell_limit"
}

eco_legalize
write_db $out/placed.odb
eco_finish $summary [eco_route {} $reports/eco_drc.rpt] $reports/eco.rpt
