# Stage summary: size, utilization, cells by unit and flavour, timing at the loaded corner

proc report_stage {file units flavours} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  set cells 0
  set by_unit {}
  set by_flavour {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    set unit other
    foreach candidate $units {
      if {[regexp "^((g_\[a-z_\]+\\\[\[0-9\]+\\\]\\.)?u_$candidate)\\." $name -> prefix]} {
        set unit $prefix
        break
      }
    }
    dict incr by_unit $unit
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
    dict incr by_flavour $flavour
  }

  set out [open $file w]
  puts $out [format "%-28s %.3f x %.3f" die_um [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  puts $out [format "%-28s %.3f x %.3f" core_um [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  puts $out [format "%-28s %d" cells $cells]
  puts $out [format "%-28s %.1f" cell_area_um2 $cell_area]
  puts $out [format "%-28s %.1f" macro_area_um2 $macro_area]
  puts $out [format "%-28s %.1f" tap_area_um2 $tap_area]
  puts $out [format "%-28s %.2f" utilization_pct [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
  puts $out ""
  foreach unit [lsort [dict keys $by_unit]] {
    puts $out [format "%-28s %8d" $unit [dict get $by_unit $unit]]
  }
  puts $out ""
  foreach flavour $flavours {
    set count [expr {[dict exists $by_flavour $flavour] ? [dict get $by_flavour $flavour] : 0}]
    puts $out [format "%-28s %8d %6.1f%%" "flavour $flavour" $count [expr {100.0 * $count / $cells}]]
  }
  puts $out ""
  foreach group [sta::path_group_names] {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group [list $group]]
    if {[llength $paths]} {
      puts $out [format "%-28s %.1f" "setup_slack_ps $group" [get_property [lindex $paths 0] slack]]
    }
  }
  puts $out [format "%-28s %.1f" worst_setup_slack_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $out [format "%-28s %.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $out [format "%-28s %d" max_slew_violations [sta::max_slew_violation_count]]
  puts $out [format "%-28s %d" max_cap_violations [sta::max_capacitance_violation_count]]
  puts $out [format "%-28s %d" max_fanout_violations [sta::max_fanout_violation_count]]
  close $out
}
