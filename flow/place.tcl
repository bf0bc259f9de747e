# Placement: scan flops, port buffers, global and detailed placement, electrical and setup repair
set flow_dir [file dirname [info script]]
source $flow_dir/settings/design.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/kit.tcl
source $flow_dir/scan_replace.tcl
source $flow_dir/report.tcl
set out $::env(RLA_STAGE_DIR)
set reports $::env(RLA_REPORT_DIR)

read_db $::env(RLA_INPUT_DB)
read_kit_liberty $slow_corner
set block [ord::get_db_block]

# Scan flops
set replaced [replace_scan_flops $scan_pairs $scan_enable_port]
puts "replaced $replaced flops by scan flops"

# Constraints; a query that matches nothing stops the run
utl::redirectStringBegin
read_constraints flow
set messages [utl::redirectStringEnd]
puts $messages
if {[regexp -line {^.*(not found|matches nothing|no .* matched).*$} $messages line]} {
  error "constraint matches nothing: $line"
}
write_sdc $out/$top.sdc

# Every bound between clocks meets a path
set file [open $out/$top.sdc]
set written [read $file]
close $file
set bound {set_max_delay[^\[]*-from \[get_clocks \{(\S+)\}\][\\\s]*-to \[get_clocks \{(\S+)\}\]}
foreach {match from to} [regexp -all -inline $bound $written] {
  if {![llength [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max]]} {
    error "the bound from $from to $to meets no path"
  }
  puts "bound from $from to $to meets paths"
}

set_kit_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# Every switching port gets its own buffer
buffer_ports

# Global placement. Its timing-driven mode took 14 minutes on the full design against under one minute
# without it, and the repair below closes setup at the slow corner either way, so the settings leave it off.
set placement_args [list -density $place_density -pad_left $place_pad_sites -pad_right $place_pad_sites -routability_driven]
if {$place_timing_driven} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
estimate_parasitics -placement
report_worst_slack -max > $reports/global_place.rpt
report_tns >> $reports/global_place.rpt

# Electrical repair, with a margin for the resizing that setup repair does afterwards
repair_design -slew_margin $repair_slew_margin_pct -cap_margin $repair_cap_margin_pct
set_placement_padding -global -left $place_pad_sites -right $place_pad_sites
detailed_placement
estimate_parasitics -placement

# Setup repair at the slow corner
repair_timing -setup -setup_margin $repair_setup_margin_ps
detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement

# No unconstrained endpoint
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set messages [utl::redirectStringEnd]
puts $messages
if {[string trim $messages] ne ""} {
  error "timing setup is incomplete"
}

# Every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# Reports
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/place_max.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_min.rpt
report_check_types -max_slew -max_capacitance -max_fanout > $reports/place_checks.rpt
report_stage $reports/place.rpt $units $vt_flavours

write_db $out/$top.odb
write_verilog $out/$top.v
