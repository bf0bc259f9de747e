# Clock arrival at every register clock pin, one corner a session, for scripts/check_clocks.py
set root [pwd]
source $root/flow/settings.tcl
set ::env(THREADS) [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source $root/flow/kit.tcl
set ::env(RLA_SDC) $root/constraints/rla.sdc

set corner $::env(RLA_CORNER)
set database $::env(RLA_DB)
set spef [expr {[info exists ::env(RLA_SPEF)] ? $::env(RLA_SPEF) : ""}]
foreach file [concat $database $spef] {
  if {![file exists $file]} {
    puts "error: $file is missing"
    exit 1
  }
}

read_db $database
read_kit_liberty $corner
set ::clock_tree_built 1
read_constraints func

# Insertion delay is a property of the tree, so the OCV derates of the constraints stay out of it
unset_timing_derate

if {$spef ne ""} {
  read_spef $spef
  puts "parasitics $spef"
} else {
  set_kit_rc
  estimate_parasitics -placement
  puts "parasitics placement estimate"
}

# A clock port that still drives its registers directly has no tree to measure
set block [ord::get_db_block]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set net [[$block findBTerm $name] getNet]
  puts "port_fanout $name [llength [$net getITerms]]"
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  # The waveform comes in seconds, arrivals in the session's picoseconds
  set edge [expr {[lindex [$clock waveform] 0] * 1e12}]
  set count 0
  set macros 0
  set sum 0.0
  set low Inf
  set high -Inf
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "error: no clock arrival at [get_full_name $pin]"
      exit 1
    }
    set latency [expr {$arrival - $edge}]
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      incr macros
    }
    incr count
    set sum [expr {$sum + $latency}]
    set low [expr {min($low, $latency)}]
    set high [expr {max($high, $latency)}]
  }
  if {$count == 0} {
    puts "error: clock $name reaches no register"
    exit 1
  }
  puts [format "latency %s %s %d %d %.1f %.1f %.1f" $name $corner $count $macros [expr {$sum / $count}] $low $high]
}
