# Hold at TT with extracted parasitics in the func and shift modes, all clocks propagated
set root [pwd]

# Inputs and logs: the final database and its parasitics, unless RLA_DB, RLA_SPEF and RLA_LOG_DIR name others
set database [expr {[info exists ::env(RLA_DB)] ? $::env(RLA_DB) : "build/rla/final/rla.odb"}]
set spef [expr {[info exists ::env(RLA_SPEF)] ? $::env(RLA_SPEF) : "build/rla/final/rla.spef"}]
set log_dir [expr {[info exists ::env(RLA_LOG_DIR)] ? $::env(RLA_LOG_DIR) : "build/own_checks/hold_tt"}]
set limit_ps 0.0
set modes {func shift}

proc fail {message} {
  puts "FAIL hold at TT: $message"
  exit 1
}

# Each mode is timed in a session of its own, as this script run again with RLA_HOLD_MODE set, because the
# constraints of one mode cannot be taken out of a session again
if {![info exists ::env(RLA_HOLD_MODE)]} {
  foreach file [list $database $spef $root/constraints/rla.sdc] {
    if {![file exists $file]} {
      fail "$file is missing"
    }
  }
  file mkdir $log_dir
  set results {}
  set missing {}
  foreach mode $modes {
    set ::env(RLA_HOLD_MODE) $mode
    set ::env(RLA_DB) $database
    set ::env(RLA_SPEF) $spef
    set failed [catch {exec openroad -no_splash -exit -threads 4 [info script] 2>@1} log]
    set file [open $log_dir/$mode.log w]
    puts $file $log
    close $file
    if {$failed} {
      set lines [lrange [split [string trim $log] \n] end-3 end]
      fail "the $mode session stopped, see $log_dir/$mode.log: [join $lines { / }]"
    }
    if {![regexp -line {^hold (\S+) (\S+) (\d+) (\S+)$} $log -> name slack violations tns] || $name ne $mode
        || ![string is double -strict $slack]} {
      fail "no hold result in the $mode session"
    }
    if {$slack > 1e6} {
      fail "no hold path is timed in $mode"
    }
    if {![regexp -line {^annotation (\d+) (\d+)$} $log -> unannotated partial]} {
      fail "no parasitic annotation count in the $mode session"
    }
    puts [format "%-6s worst hold slack %8.1f ps, %d violating endpoints, TNS %.1f ps, %d loaded nets without parasitics" \
      $mode $slack $violations $tns [expr {$unannotated + $partial}]]
    dict set results $mode $slack
    dict set missing $mode [expr {$unannotated + $partial}]
  }
  set worst [tcl::mathfunc::min {*}[dict values $results]]
  set bare [tcl::mathfunc::max {*}[dict values $missing]]
  set figure [format "worst hold slack %.1f ps over %s (limit %.1f), %d loaded nets without parasitics (limit 0)" \
    $worst [join $modes {, }] $limit_ps $bare]
  if {$worst < $limit_ps || $bare > 0} {
    fail $figure
  }
  puts "PASS hold at TT: $figure"
  exit 0
}

# One mode
source $root/flow/settings/design.tcl
set ::env(THREADS) 4
source $root/flow/kit.tcl
set ::env(RLA_SDC) $root/constraints/rla.sdc
read_db $database
read_kit_liberty TT
set ::clock_tree_built 1
read_constraints $::env(RLA_HOLD_MODE)
set_propagated_clock [all_clocks]
read_spef $spef

set slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set violations [sta::endpoint_violation_count min]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# Drivers without parasitics, counted only where the net has a load: the tree's dummy loads, unused inputs and
# open macro outputs carry none in a good extraction either
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts "error: cannot read the parasitic annotation report"
  exit 1
}
set unannotated 0
set partial 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ partially} $name]} {
    set counter partial
  } elseif {[regexp {^Found \d+ unannotated} $name]} {
    set counter unannotated
  }
  if {$name eq "" || [string match "Found *" $name]} continue
  set port {}
  set pin {}
  foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
    if {![llength $port] && ![llength $pin]} {
      set port [get_ports -quiet $pattern]
      set pin [get_pins -quiet $pattern]
    }
  }
  if {[llength $port] == 1} {
    set net [[sta::sta_to_db_port $port] getNet]
  } elseif {[llength $pin] == 1} {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } else {
    puts "error: driver $name of the annotation report is not in the design"
    exit 1
  }
  if {$net eq "NULL"} continue
  set loads 0
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    incr $counter
  }
}
puts "annotation $unannotated $partial"
report_checks -path_delay min -group_path_count 5 -digits 1
puts "hold $::env(RLA_HOLD_MODE) $slack $violations $tns"
