# Antenna check and detailed route of the globally routed database
set flow_dir [file dirname [info script]]
source $flow_dir/settings/design.tcl
source $flow_dir/kit.tcl
set out $::env(RLA_STAGE_DIR)
set reports $::env(RLA_REPORT_DIR)

read_db $::env(RLA_INPUT_DB)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ASAP7's technology LEF has no antenna rules, so the check finds nothing to repair; it stays in the flow
# for any rule deck that brings them
if {[check_antennas -report_file $reports/route_antennas_global.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement
}

# Detailed route. A run that has not converged by the last pass keeps its markers, which the sign-off
# routing check then counts, so that every later stage still runs on the real layout.
set route_passes 24
file delete -force $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -output_maze $out/maze.log \
  -droute_end_iter $route_passes -drc_report_iter_step 5 -verbose 1
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
check_antennas -report_file $reports/route_antennas.rpt
global_connect

set report [open $reports/route.rpt w]
puts $report [format "%-28s %d" drc_markers $markers]
close $report
report_design_area
write_db $out/$top.odb
if {$markers} {
  puts "WARNING: detailed routing left $markers markers"
}
