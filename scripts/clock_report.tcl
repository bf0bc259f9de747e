# Clock arrival at every register clock pin, one corner a session, for scripts/check_clocks.py
set root [pwd]
source $root/flow/settings/design.tcl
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
  # The flow's estimate: the platform's wire values, with clock wires on M5 as the tree stage sets them
  set_kit_rc
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics placement estimate, clock wires on M5"
}

# A clock port that still drives its registers directly has no tree to measure
set block [ord::get_db_block]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set net [[$block findBTerm $name] getNet]
  puts "port_fanout $name [llength [$net getITerms]]"
}

# Registers that drive each SRAM's data inputs, traced back through the combinational cells in odb
proc driving_registers {macro} {
  set found {}
  set seen {}
  set queue {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
        dict set found [$inst getName]/CLK 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

set register_latency {}
set macro_latency {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  # The waveform comes in seconds, arrivals in the session's picoseconds
  set edge [expr {[lindex [$clock waveform] 0] * 1e12}]
  set count 0
  set macros 0
  set sum 0.0
  set low Inf
  set high -Inf
  set macro_low Inf
  set macro_high -Inf
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "error: no clock arrival at [get_full_name $pin]"
      exit 1
    }
    set latency [expr {$arrival - $edge}]
    dict set register_latency [string map {\\ ""} [get_full_name $pin]] [list $name $latency]
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      incr macros
      dict set macro_latency [sta::sta_to_db_inst [get_cells -of_objects $pin]] $name $latency
      set macro_low [expr {min($macro_low, $latency)}]
      set macro_high [expr {max($macro_high, $latency)}]
      continue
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
  # Registers alone: count, mean, earliest and latest; then the SRAM clock pins, tapped ahead on purpose
  puts [format "latency %s %s %d %d %.1f %.1f %.1f" $name $corner $count $macros [expr {$sum / $count}] $low $high]
  if {$macros} {
    puts [format "macro_latency %s %s %d %.1f %.1f" $name $corner $macros $macro_low $macro_high]
  }
}

# Each SRAM's lead in each of its clocks: the mean clock latency of the registers of that clock that drive its
# inputs, less its own clock latency; positive when the SRAM is clocked ahead of them
dict for {macro clocks} $macro_latency {
  set drivers [driving_registers $macro]
  dict for {name latency} $clocks {
    set sum 0.0
    set count 0
    foreach pin $drivers {
      set plain [string map {\\ ""} $pin]
      if {[dict exists $register_latency $plain] && [lindex [dict get $register_latency $plain] 0] eq $name} {
        set sum [expr {$sum + [lindex [dict get $register_latency $plain] 1]}]
        incr count
      }
    }
    if {$count == 0} {
      puts "error: no register of $name drives [$macro getName]"
      exit 1
    }
    puts [format "macro_lead %s %s %s %d %.1f" $name [string map {\\ ""} [$macro getName]] $corner $count \
      [expr {$sum / $count - $latency}]]
  }
}
