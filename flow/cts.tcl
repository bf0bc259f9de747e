# Clock trees: register trees, clock gates and SRAM clocks tapped from them, clk_pkt padding, then setup
# and hold repair at SS and FF
set flow_dir [file dirname [info script]]
source $flow_dir/settings/design.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/kit.tcl
source $flow_dir/report.tcl
set out $::env(RLA_STAGE_DIR)
set reports $::env(RLA_REPORT_DIR)

read_db $::env(RLA_INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slow and fast corners in one session
set corners {slow SS fast FF}
read_kit_corners $corners
read_constraints flow

# Clock wires on M5, which has a third of the resistance that the platform assumes for clocks
set_kit_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# SRAM clock pins and clock gates leave the clock nets while the trees are built, and are tapped from the
# register trees afterwards. The tree builder would put the SRAMs on a macro tree of their own, and it pads
# every free register to the latency of the gated branches, which took clk_core to 402 ps at SS.
set taps {}
set clock_nets {}
foreach clock [all_clocks] {
  lappend clock_nets [[[$block findBTerm [get_name $clock]] getNet] getName]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set port [lindex [[$iterm getNet] getBTerms] 0]
    if {$port eq ""} {
      error "clock pin [$inst getName]/[[$iterm getMTerm] getName] is not on a clock port net"
    }
    lappend taps [list macro $inst [[$iterm getMTerm] getName] [$port getName]]
    $iterm disconnect
  }
}

# Clock gates from synthesis are ICGx1 in RVT; they become ICGx2 in SLVT, which shortens every gated branch
set gate_master [$db findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master
  set clock [$inst findITerm CLK]
  set port [lindex [[$clock getNet] getBTerms] 0]
  if {$port eq ""} {
    error "clock gate [$inst getName] is not on a clock port net"
  }
  lappend taps [list gate $inst CLK [$port getName]]
  lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  $clock disconnect
}
puts "[llength $taps] clock pins taken off the clock nets"

# Register trees in SLVT buffers, and each gate's branch from its gate. The tree builder's dummy loads stop
# it (CTS-0118) with two corners loaded, since it takes their cell from the second corner's library, which
# has no physical master. The nets go by name in one string, because a Tcl list would brace the escaped ones.
set clock_flavour SL
set tree_buffers [lmap size {4 8 12f} {string cat BUFx${size}_ASAP7_75t_$clock_flavour}]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_$clock_flavour \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -clk_nets [join $clock_nets " "]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at a pin at one corner, midway between early and late as for the port budgets
proc clock_arrival_ps {pin corner} {
  sta::worst_slack_cmd max
  set object [get_pins -quiet $pin]
  if {![llength $object]} {
    set object [sta::find_pin $pin]
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$object vertices] 0] rise]
  if {![dict size $arrivals]} {
    return ""
  }
  return [expr {[dict get [lindex [dict values $arrivals] 0] $corner] * 1e12}]
}

proc location_um {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# Register clock pins below a net, through buffers
proc sinks_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        lappend found [plain [$inst getName]]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $found
}

# Tap candidates: the port net and every net of the tree below it, through buffers only, with where and
# when each is driven
proc tree_nets {port corner} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  set found [list [list $port_net {*}[net_location $port_net] [clock_arrival_ps $port $corner]]]
  set queue [list $port_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
      if {[string match clock_tap_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend found [list $output {*}[location_um [$inst findITerm Y]] [clock_arrival_ps [$inst getName]/Y $corner]]
      lappend queue $output
    }
  }
  return $found
}

# Expected arrival through a tap from a candidate net: the net's arrival, the tap's own delay and about
# 0.25 ps an um of wire from the net's driver to the pin
proc expected_arrival {candidate base x y} {
  lassign $candidate net driver_x driver_y arrival
  return [expr {$arrival + $base + 0.25 * (abs($driver_x - $x) + abs($driver_y - $y))}]
}

# The candidate within reach that brings the tap closest to its target; a little more for each um of wire,
# so that near nets win a tie
proc choose_tap {candidates target base x y {reach Inf}} {
  set best {}
  set best_cost Inf
  foreach candidate $candidates {
    lassign $candidate net driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > $reach} continue
    set cost [expr {abs([expected_arrival $candidate $base $x $y] - $target) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  return $best
}

# Arrival at the driver of a tree net
proc net_arrival {net port corner} {
  if {[llength [$net getBTerms]]} {
    return [clock_arrival_ps $port $corner]
  }
  return [clock_arrival_ps [[[$net getFirstOutput] getInst] getName]/Y $corner]
}

# Where a tree net is driven from: its port or its buffer
proc net_location {net} {
  if {[llength [$net getBTerms]]} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return [location_um [$net getFirstOutput]]
}

# Mean arrival over the pins that have one
proc mean_arrival {arrivals pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {[dict exists $arrivals $pin]} {
      set sum [expr {$sum + [dict get $arrivals $pin]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc register_arrivals {corner} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set arrivals [sta::get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return $arrivals
}

# Taps: a buffer beside a register tree net drives each clock gate and SRAM clock pin. A gate's registers
# then see the clock with the free registers' mean, and an SRAM clock pin 100 ps before it, which gives the
# 2,500 macro inputs their hold margin without hold buffers. Both are set at SS. Aiming the SRAMs at FF
# instead took early trunk nets far from the SRAMs, whose wires slowed the whole tree. Each tap is chosen
# from the arrival it needs and corrected from the one it gets.
# An SRAM's tap path is mostly wire, which the fast corner speeds up less than the registers' buffers, so a
# lead of 50 ps at SS came to -5 to +10 ps at FF (run C3). Every SRAM input comes straight from a register
# with about 1 ns of setup slack, so the larger lead costs nothing there.
set macro_lead_ps 100.0
set tap_buffers [dict create gate [$db findMaster BUFx4_ASAP7_75t_$clock_flavour] \
  macro [$db findMaster BUFx12f_ASAP7_75t_$clock_flavour]]
set gate_sinks {}
set free {}
set arrivals [register_arrivals slow]
foreach tap $taps {
  lassign $tap kind inst pin port
  if {$kind eq "gate"} {
    dict set gate_sinks [$inst getName] [sinks_below [[$inst findITerm GCLK] getNet]]
  }
}
foreach port [lsort -unique [lmap tap $taps {lindex $tap 3}]] {
  dict set free $port [sinks_below [[$block findBTerm $port] getNet]]
}

set index 0
set placed {}
foreach tap $taps {
  lassign $tap kind inst pin port
  set buffer [odb::dbInst_create $block [dict get $tap_buffers $kind] clock_tap_$index]
  set tap_net [odb::dbNet_create $block clock_tap_net_$index]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  [$inst findITerm $pin] connect $tap_net
  # First guess: 25 ps through the tap, 90 ps more through a gate and its branch
  lappend placed [list $kind $inst $pin $port $buffer [expr {$kind eq "gate" ? 115.0 : 25.0}]]
  incr index
}

# The gates first, since they set the registers' mean, then the SRAMs. A gate's tap stands beside the tree
# net's driver, so that the long wire hangs on the tap buffer. An SRAM's stands halfway, and its tree net
# is searched near the SRAM first, because a long wire behind the 25 fF clock pin is slow and hard to predict.
foreach {phase corner passes} {gate slow 4 macro slow 3} {
  set arrivals [register_arrivals $corner]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set candidates {}
    set means {}
    foreach port [lsort -unique [lmap tap $placed {lindex $tap 3}]] {
      dict set candidates $port [tree_nets $port $corner]
      dict set means $port [mean_arrival $arrivals [dict get $free $port]]
    }
    foreach tap $placed {
      lassign $tap kind inst pin port buffer base
      if {$kind ne $phase} continue
      lassign [location_um [$inst findITerm $pin]] x y
      if {$kind eq "gate"} {
        set choice [choose_tap [dict get $candidates $port] [dict get $means $port] $base $x $y]
        set near 0.05
      } else {
        set target [expr {[dict get $means $port] - $macro_lead_ps}]
        for {set reach 40.0} {$reach <= 400.0} {set reach [expr {$reach + 20.0}]} {
          set choice [choose_tap [dict get $candidates $port] $target $base $x $y $reach]
          if {$choice ne "" && [expected_arrival $choice $base $x $y] <= $target + 10.0} break
        }
        set near 0.5
      }
      lassign $choice net driver_x driver_y
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {round(((1 - $near) * $driver_x + $near * $x) * $dbu)}] \
        [expr {round(((1 - $near) * $driver_y + $near * $y) * $dbu)}]
      $buffer setPlacementStatus PLACED
    }
    estimate_parasitics -placement
    set arrivals [register_arrivals $corner]

    # Each tap's delay beyond its tree net, from what it reached; later passes take the mean of the
    # old and new figure, because every tap also moves the registers' mean a little
    set corrected {}
    set errors {}
    foreach tap $placed {
      lassign $tap kind inst pin port buffer base
      if {$kind ne $phase} {
        lappend corrected $tap
        continue
      }
      set mean [mean_arrival $arrivals [dict get $free $port]]
      set net [[$buffer findITerm A] getNet]
      lassign [net_location $net] driver_x driver_y
      lassign [location_um [$inst findITerm $pin]] x y
      if {$kind eq "gate"} {
        set reached [mean_arrival $arrivals [dict get $gate_sinks [$inst getName]]]
        lappend errors [expr {$reached - $mean}]
      } else {
        set reached [clock_arrival_ps [$inst getName]/$pin $corner]
        lappend errors [expr {$reached - $mean + $macro_lead_ps}]
      }
      set measured [expr {$reached - [net_arrival $net $port $corner] - 0.25 * (abs($driver_x - $x) + abs($driver_y - $y))}]
      lappend corrected [list $kind $inst $pin $port $buffer [expr {$pass ? 0.5 * ($base + $measured) : $measured}]]
    }
    set placed $corrected
    puts [format "%s taps, pass %d: %.1f to %.1f ps off target" $phase $pass \
      [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
  }
}

# A pad buffer between a port and its loads, with the taps left on the port where they are
proc pad_port {port name skip_taps} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set pad_net [odb::dbNet_create $block ${name}_net]
  $pad_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    if {$skip_taps && [string match clock_tap_* [[$iterm getInst] getName]]} continue
    $iterm connect $pad_net
  }
  set pad [odb::dbInst_create $block $::pad_buffer $name]
  [$pad findITerm A] connect $port_net
  [$pad findITerm Y] connect $pad_net
  set box [[$block findBTerm $port] getBBox]
  $pad setLocation [$box xMin] [$box yMin]
  $pad setPlacementStatus PLACED
  estimate_parasitics -placement
}

# clk_pkt's gate holds nearly all its registers, and even its port net is too late a tap for it, so a gate
# that stays late hangs on its port and the free registers behind a pad until they match. The buffers are chained by odb because
# insert_buffer crashes on the port net once the tree is built.
set pad_buffer [$db findMaster BUFx4_ASAP7_75t_$clock_flavour]
foreach port [lsort -unique [lmap tap $placed {lindex $tap 3}]] {
  set gate_pins {}
  foreach tap $placed {
    lassign $tap kind inst pin tap_port
    if {$kind eq "gate" && $tap_port eq $port} {
      lappend gate_pins {*}[dict get $gate_sinks [$inst getName]]
    }
  }
  if {![llength $gate_pins]} continue
  set arrivals [register_arrivals slow]
  set free_mean [mean_arrival $arrivals [dict get $free $port]]
  foreach tap $placed {
    lassign $tap kind inst pin tap_port buffer
    if {$kind eq "gate" && $tap_port eq $port &&
        [mean_arrival $arrivals [dict get $gate_sinks [$inst getName]]] > $free_mean + 40.0} {
      [$buffer findITerm A] connect [[$block findBTerm $port] getNet]
      lassign [net_location [[$block findBTerm $port] getNet]] x y
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
  }
  estimate_parasitics -placement
  for {set pads 0} {$pads < 20} {incr pads} {
    set arrivals [register_arrivals slow]
    set gap [expr {[mean_arrival $arrivals $gate_pins] - [mean_arrival $arrivals [dict get $free $port]]}]
    puts [format "%s gated registers trail the free ones by %.1f ps after %d pad buffers" $port $gap $pads]
    if {$gap < 10.0} break
    pad_port $port ${port}_free_pad_$pads 1
  }
}

# A buffer at the clk_core pin takes the long root wire off the port, whose driver then sees one input. On the
# routed database of run C2 it took 47 ps off clk_core's mean on placement estimates, with BUFx12f the best of
# BUFx4, BUFx8, BUFx12f and BUFx16f (run E1).
set pad_buffer [$db findMaster BUFx12f_ASAP7_75t_$clock_flavour]
pad_port clk_core clk_core_root 0
set pad_buffer [$db findMaster BUFx4_ASAP7_75t_$clock_flavour]

# clk_pkt padding at its root, so that its registers see the clock with clk_core's insertion delay
for {set pads 0} {1} {incr pads} {
  set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_pkt slow]}]
  puts [format "clk_core leads clk_pkt by %.1f ps after %d pad buffers" $gap $pads]
  if {$gap < 8.0} break
  if {$pads == 30} {
    error "clk_pkt still trails clk_core by $gap ps after $pads pad buffers"
  }
  pad_port clk_pkt clk_pkt_pad_$pads 0
}

# clk_reg padding at its root to clk_core's mean. In shift all four clocks run in phase, and clk_reg's short
# tree left the register port's crossings into clk_core 210 ps short of hold there (run S1). Each timing
# update takes minutes, so the pads go in by their estimated delay (20.5 ps at SS, run E1) and are checked.
set pad_delay_ps 20.5
set reg_pads 0
for {set round 0} {1} {incr round} {
  set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_reg slow]}]
  puts [format "clk_core leads clk_reg by %.1f ps after %d pad buffers" $gap $reg_pads]
  if {$gap < 10.0} break
  if {$round == 6} {
    error "clk_reg still trails clk_core by $gap ps after $reg_pads pad buffers"
  }
  set add [expr {max(1, int(round(($gap - 5.0) / $pad_delay_ps)))}]
  for {set i 0} {$i < $add} {incr i} {
    pad_port clk_reg clk_reg_pad_$reg_pads 0
    incr reg_pads
  }
}
set_placement_padding -global -left $place_pad_sites -right $place_pad_sites
detailed_placement

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints flow
estimate_parasitics -placement

proc report_clocks {file} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set out [open $file w]
  puts $out [format "%-10s %-6s %7s %8s %8s %8s %8s" clock corner sinks min_ps mean_ps max_ps skew_ps]
  foreach clock [lsort [dict keys $latencies]] {
    set by_corner {}
    dict for {pin times} [dict get $latencies $clock] {
      dict for {corner time} $times {
        dict lappend by_corner $corner [expr {$time * 1e12}]
      }
    }
    dict for {corner values} $by_corner {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $out [format "%-10s %-6s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] $low \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
    }
  }
  close $out
}

# Taps against their targets: a gate's registers against the free registers' mean, an SRAM clock pin
# against that mean less the lead
proc report_taps {file taps gate_sinks free lead} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set arrivals [sta::get_full_name $pin] [dict map {corner seconds} $corners {expr {$seconds * 1e12}}]
    }
  }
  set out [open $file w]
  puts $out [format "%-64s %-5s %-9s %9s %9s %9s %9s" pin kind clock slow_ps off_ps fast_ps off_ps]
  foreach tap $taps {
    lassign $tap kind inst pin port
    set figures {}
    foreach corner {slow fast} {
      set corner_arrivals [dict map {name times} $arrivals {dict get $times $corner}]
      set mean [mean_arrival $corner_arrivals [dict get $free $port]]
      if {$kind eq "gate"} {
        set reached [mean_arrival $corner_arrivals [dict get $gate_sinks [$inst getName]]]
        lappend figures $reached [expr {$reached - $mean}]
      } else {
        set reached [clock_arrival_ps [$inst getName]/$pin $corner]
        lappend figures $reached [expr {$reached - $mean + $lead}]
      }
    }
    puts $out [format "%-64s %-5s %-9s %9.1f %9.1f %9.1f %9.1f" [plain [$inst getName]]/$pin $kind $port {*}$figures]
  }
  close $out
}

report_clocks $reports/cts_clocks_before_repair.rpt
report_taps $reports/cts_taps.rpt $taps $gate_sinks $free $macro_lead_ps
puts [exec cat $reports/cts_clocks_before_repair.rpt]
puts [exec cat $reports/cts_taps.rpt]
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup, then hold at both corners
set cts_setup_margin_ps 20
# Placement estimates read hold up to 9.1, 11.6 and 11.0 ps better than extraction at SS, TT and FF on the
# 99th percentile of endpoints within 60 ps of a miss (run M1 on the final database of C2)
set cts_hold_margin_ps 12
repair_timing -setup -setup_margin $cts_setup_margin_ps

# The kit's hold buffers carry more delay per area than plain buffers, so they are released for hold repair
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $cts_hold_margin_ps
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# Hold buffers by the clock that captures the paths through them
proc report_hold_buffers {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set by_clock {}
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set clock unconstrained
    set paths [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min]
    if {[llength $paths]} {
      set clock [get_name [get_property [lindex $paths 0] endpoint_clock]]
    }
    dict set by_clock $clock [expr {([dict exists $by_clock $clock] ? [dict get $by_clock $clock] : 0.0) + $area}]
    incr count
  }
  set out [open $file w]
  puts $out [format "%-16s %10s %8s" clock area_um2 pct]
  set total 0.0
  foreach clock [lsort [dict keys $by_clock]] {
    set area [dict get $by_clock $clock]
    set total [expr {$total + $area}]
    puts $out [format "%-16s %10.2f %7.2f%%" $clock $area [expr {100.0 * $area / $cell_area}]]
  }
  puts $out [format "%-16s %10.2f %7.2f%%" total $total [expr {100.0 * $total / $cell_area}]]
  puts $out [format "%-16s %10d" hold_buffers $count]
  puts $out [format "%-16s %10.2f" cell_area_um2 $cell_area]
  close $out
}

# Reports
report_clocks $reports/cts_clocks.rpt
report_taps $reports/cts_taps.rpt $taps $gate_sinks $free $macro_lead_ps
report_hold_buffers $reports/cts_hold_buffers.rpt
foreach file {cts_clocks cts_taps cts_hold_buffers} {
  puts [exec cat $reports/$file.rpt]
}
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/cts_max.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/cts_min.rpt
report_check_types -max_slew -max_capacitance -max_fanout > $reports/cts_checks.rpt
report_stage $reports/cts.rpt $units $vt_flavours

write_db $out/$top.odb
write_sdc $out/$top.sdc
