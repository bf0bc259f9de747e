# Global route, repair on its parasitics, and the gate before detailed routing
set flow_dir [file dirname [info script]]
source $flow_dir/settings/design.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/groute.tcl
source $flow_dir/kit.tcl
source $flow_dir/report.tcl
set out $::env(RLA_STAGE_DIR)
set reports $::env(RLA_REPORT_DIR)

read_db $::env(RLA_INPUT_DB)
set block [ord::get_db_block]

# Slow and fast corners in one session
set corners {slow SS fast FF}
read_kit_corners $corners
set ::clock_tree_built 1
read_constraints flow

set_kit_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# Global route. M2 and M3 carry the cells' pin access, so they keep more of their tracks in reserve.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
# Paths and endpoint counts before repair, so that each class can be traced to its cause
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/global_route_min_before.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/global_route_max_before.rpt
foreach side {max min} {
  if {[catch {puts "endpoints failing $side before repair: [sta::endpoint_violation_count $side]"} msg]} {
    puts "endpoints failing $side before repair: not counted ($msg)"
  }
}

# Repair on global-route parasitics; cells that move are routed again. Global-route estimates read slew up
# to a quarter better than extraction (runs C2 and S1), hence the slew margin.
set_placement_padding -global -left $place_pad_sites -right $place_pad_sites

# Legalization after repair. A cell that finds no site within the default reach once stopped the stage after
# its repair had run for 90 minutes (run C5), so a second try reaches four times as far.
proc legalize {} {
  if {[catch {detailed_placement} message]} {
    puts "legalization failed ($message), trying again with a wider reach"
    detailed_placement -max_displacement {2000 400}
  }
}

repair_design -slew_margin $route_slew_margin_pct -cap_margin $route_cap_margin_pct
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/route_congestion_design.rpt
estimate_parasitics -global_routing

set route_setup_margin_ps 10
repair_timing -setup -setup_margin $route_setup_margin_ps
repair_timing -hold -hold_margin $route_hold_margin_ps
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt
check_placement
global_connect
estimate_parasitics -global_routing

# Figures at global route
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set report [open $reports/global_route.rpt w]
foreach corner [dict keys $corners] {
  foreach {check side} {setup -max hold -min} {
    puts $report [format "%-28s %8.1f %10.1f" "${check}_wns_tns_ps $corner" [sta::worst_slack -corner $corner $side] \
      [sta::total_negative_slack -corner $corner $side]]
  }
}
close $report
puts [exec cat $reports/global_route.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/global_route_max.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/global_route_min.rpt

write_db $out/${top}_unchecked.odb

# Detailed routing starts only from a clean global route and nearly met timing, because each pass of the
# router takes long and cannot recover slack
set route_setup_floor_ps -50.0
set route_hold_floor_ps -10.0
if {$setup_slack < $route_setup_floor_ps || $hold_slack < $route_hold_floor_ps} {
  error [format "timing at global route is too far off for detailed routing: setup %.1f ps, hold %.1f ps" \
    $setup_slack $hold_slack]
}

write_db $out/$top.odb
