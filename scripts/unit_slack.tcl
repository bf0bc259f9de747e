# Worst setup slack of each unit's timing endpoints at SS on a placed database, with the flow's constraints
# and estimated wires: openroad -exit scripts/unit_slack.tcl, with RLA_DB set to the database
set root [pwd]
source $root/flow/settings/design.tcl
set ::env(THREADS) [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source $root/flow/kit.tcl
set ::env(RLA_SDC) $root/constraints/rla.sdc
set database $::env(RLA_DB)
if {![file exists $database]} {
  puts "error: $database is missing"
  exit 1
}
read_db $database
read_kit_liberty $slow_corner
read_constraints flow
set_kit_rc
estimate_parasitics -placement

set worst [dict create]
set under [dict create]
set timed 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  incr timed
  set unit top
  regexp {^((g_[a-z_]+\[[0-9]+\]\.)?u_[a-z_]+)} [get_full_name $pin] -> unit
  regsub {\[[0-9]+\]} $unit {[*]} unit
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
  foreach bound {200 400} {
    if {$slack < $bound} {
      dict incr under $unit,$bound
    }
  }
}
if {$timed == 0} {
  puts "error: no timed endpoint"
  exit 1
}
puts [format "%-24s %12s %10s %10s" unit worst_ps under_200 under_400]
foreach unit [lsort [dict keys $worst]] {
  set counts {}
  foreach bound {200 400} {
    lappend counts [expr {[dict exists $under $unit,$bound] ? [dict get $under $unit,$bound] : 0}]
  }
  puts [format "%-24s %12.1f %10d %10d" $unit [dict get $worst $unit] {*}$counts]
}
puts "endpoints timed: $timed"
