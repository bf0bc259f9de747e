# Clock trees: register trees, early macro clocks, clk_pkt padding, then setup and hold repair at SS and FF
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/kit.tcl
source $flow_dir/report.tcl
set out $::env(RLA_STAGE_DIR)
set reports $::env(RLA_REPORT_DIR)

read_db $::env(RLA_INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slow and fast corners in one session; the macros have only their typical view
set corners {slow SS fast FF}
define_corners {*}[dict keys $corners]
dict for {corner kit_corner} $corners {
  foreach vt $vt_flavours {
    foreach name $cell_lib_names {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $name $vt $kit_corner]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}
read_constraints flow

# Clock wires on M5, which has a third of the resistance that the platform assumes for clocks
set_kit_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# The SRAM clock pins leave the nets during tree building, because the tree builder would put them on a
# macro tree of their own; they are tapped from the register tree below
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set port [lindex [[$iterm getNet] getBTerms] 0]
    if {$port eq ""} {
      error "clock pin [$inst getName]/[[$iterm getMTerm] getName] is not on a clock port net"
    }
    lappend macro_clocks [list $inst [[$iterm getMTerm] getName] [$port getName]]
    $iterm disconnect
  }
}
puts "[llength $macro_clocks] macro clock pins taken off the clock nets"

# Clock gates from synthesis are ICGx1 in RVT, which added most of the gated branches' extra latency; they
# become ICGx2 in SLVT before the trees are built
set gate_master [$db findMaster ICGx2_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "$gates clock gates resized"

# Register trees in SLVT buffers, which took clk_core's mean insertion delay at SS from 467 to 416 ps.
# The tree builder's dummy loads stop it (CTS-0118) with two corners loaded, since it takes their cell
# from the second corner's library, which has no physical master.
set clock_flavour SL
set tree_buffers [lmap size {4 8 12f} {string cat BUFx${size}_ASAP7_75t_$clock_flavour}]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_$clock_flavour \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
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
  return [expr {[dict get [lindex [dict values $arrivals] 0] $corner] * 1e12}]
}

proc location_um {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Nets of a tree from its port down, through buffers only, so that no gated branch is a tap
proc tree_nets {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set found [list [list [$bterm getNet] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $port]]
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend found [list $output {*}[location_um [$inst findITerm Y]] [$inst getName]/Y]
      lappend queue $output
    }
  }
  return $found
}

# Macro clock taps: a buffer beside a register tree net drives each macro clock pin, so that the pin sees
# the clock about 50 ps before the registers at the slow corner. The early clock gives the 2,500 macro
# inputs their hold margin at every corner without hold buffers. Only nets near the macro are tapped,
# so that the tree keeps its own loads, and each tap is corrected twice from the arrival it gets.
set macro_lead_ps 50.0
set tap_buffer [$db findMaster BUFx12f_ASAP7_75t_$clock_flavour]
set targets {}
set candidates {}
foreach port [lsort -unique [lmap macro_clock $macro_clocks {lindex $macro_clock 2}]] {
  dict set targets $port [expr {[mean_clock_arrival $port slow] - $macro_lead_ps}]
  foreach tree_net [tree_nets $port] {
    lassign $tree_net net x y pin
    dict lappend candidates $port [list $net $x $y [clock_arrival_ps $pin slow]]
  }
}

# The nearest candidates, widening the circle until one is early enough
proc choose_tap {candidates target delay x y} {
  for {set radius 30.0} {$radius < 400.0} {set radius [expr {$radius + 20.0}]} {
    set best {}
    set best_cost Inf
    foreach candidate $candidates {
      lassign $candidate net driver_x driver_y arrival
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance > $radius} continue
      set cost [expr {abs($arrival + $delay - $target)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $candidate
      }
    }
    if {$best ne "" && [lindex $best 3] + $delay <= $target + 15.0} {
      return $best
    }
  }
  return $best
}

set taps {}
set index 0
foreach macro_clock $macro_clocks {
  lassign $macro_clock inst pin port
  set target [dict get $targets $port]
  lassign [location_um [$inst findITerm $pin]] x y
  set delay 30.0
  set buffer [odb::dbInst_create $block $tap_buffer macro_clock_tap_$index]
  set tap_net [odb::dbNet_create $block macro_clock_tap_net_$index]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  [$inst findITerm $pin] connect $tap_net
  lappend taps [list $inst $pin $port $buffer $target $delay [choose_tap [dict get $candidates $port] $target $delay $x $y]]
  incr index
}
for {set pass 0} {$pass < 3} {incr pass} {
  set corrected {}
  foreach tap $taps {
    lassign $tap inst pin port buffer target delay choice
    lassign $choice net driver_x driver_y arrival
    lassign [location_um [$inst findITerm $pin]] x y
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {round(($driver_x + $x) / 2.0 * $dbu)}] [expr {round(($driver_y + $y) / 2.0 * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend corrected [list $inst $pin $port $buffer $target $delay $choice]
  }
  set taps $corrected
  if {$pass == 2} break
  estimate_parasitics -placement
  set corrected {}
  foreach tap $taps {
    lassign $tap inst pin port buffer target delay choice
    lassign [location_um [$inst findITerm $pin]] x y
    set delay [expr {[clock_arrival_ps [$inst getName]/$pin slow] - [lindex $choice 3]}]
    lappend corrected [list $inst $pin $port $buffer $target $delay [choose_tap [dict get $candidates $port] $target $delay $x $y]]
  }
  set taps $corrected
}
set_placement_padding -global -left $place_pad_sites -right $place_pad_sites
detailed_placement
estimate_parasitics -placement

# clk_pkt padding at its root, so that its registers see the clock with clk_core's insertion delay.
# The buffers are chained by odb because insert_buffer crashes on the port net once the tree is built.
set pad_buffer [$db findMaster BUFx4_ASAP7_75t_$clock_flavour]
set pad_box [[$block findBTerm clk_pkt] getBBox]
set pads 0
while {1} {
  set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_pkt slow]}]
  puts [format "clk_core leads clk_pkt by %.1f ps after %d pad buffers" $gap $pads]
  if {$gap < 8.0} break
  if {$pads == 30} {
    error "clk_pkt still trails clk_core by $gap ps after $pads pad buffers"
  }
  set port_net [[$block findBTerm clk_pkt] getNet]
  set pad_net [odb::dbNet_create $block clk_pkt_pad_net_$pads]
  $pad_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm connect $pad_net
  }
  set pad [odb::dbInst_create $block $pad_buffer clk_pkt_pad_$pads]
  [$pad findITerm A] connect $port_net
  [$pad findITerm Y] connect $pad_net
  $pad setLocation [$pad_box xMin] [$pad_box yMin]
  $pad setPlacementStatus PLACED
  estimate_parasitics -placement
  incr pads
}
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

proc report_taps {file taps} {
  set out [open $file w]
  puts $out [format "%-48s %-10s %10s %10s %10s" pin clock target_ps slow_ps fast_ps]
  foreach tap $taps {
    lassign $tap inst pin port buffer target
    set name [string map {\\[ [ \\] ]} [$inst getName]]/$pin
    puts $out [format "%-48s %-10s %10.1f %10.1f %10.1f" $name $port $target \
      [clock_arrival_ps [$inst getName]/$pin slow] [clock_arrival_ps [$inst getName]/$pin fast]]
  }
  close $out
}

report_clocks $reports/cts_clocks_before_repair.rpt
report_taps $reports/cts_taps.rpt $taps
puts [exec cat $reports/cts_clocks_before_repair.rpt]
puts [exec cat $reports/cts_taps.rpt]
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup, then hold at both corners
set cts_setup_margin_ps 20
set cts_hold_margin_ps 10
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
report_taps $reports/cts_taps.rpt $taps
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
report_stage $reports/cts.rpt $synth_units $vt_flavours

write_db $out/$top.odb
write_sdc $out/$top.sdc
