# ECO on the routed database, with one incremental route at the end: clock roots first, then slew,
# capacitance and hold repair on extracted parasitics. The router works over the whole block whatever the
# change, so the stage routes once.
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/kit.tcl
source $flow_dir/report.tcl
source $flow_dir/eco_common.tcl
set out $::env(RLA_STAGE_DIR)
set reports $::env(RLA_REPORT_DIR)

eco_open
set db [ord::get_db]
set block [ord::get_db_block]

# The router's last markers lie on these nets, where the context-state SRAMs of neighbouring slices face
# each other; they are routed again with the rest
set marker_nets {g_slice[0].u_slice.state_rdata[0] g_slice[2].u_slice.state_rdata[0]}
foreach name $marker_nets {
  eco_find_net $name
}
estimate_parasitics -placement
set summary [list [timing_summary placement]]
puts [lindex $summary end]
eco_record

# Clock roots. A buffer at the clk_core pin takes the long root wire off the port, whose driver then sees one
# input. clk_pkt loses root pad buffers until it is back within reach of clk_core. clk_reg gets pad buffers
# at its root until its registers see the clock with clk_core's mean: in shift all four clocks run in phase,
# and the register port's crossing paths and scan_out then need no hold buffers. Arrivals are compared on
# placement estimates, as when the trees were built, since an edited net has no extracted values. Each
# comparison times all three corners, so the pad count is first estimated from the pad delay.

# A buffer between a clock port and its loads, at the port; all in odb, since insert_buffer crashes on a port
# net once the tree is built
proc chain_buffer {port name master} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set chain_net [odb::dbNet_create $block ${name}_net]
  $chain_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm connect $chain_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $chain_net
  set box [[$block findBTerm $port] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A chain buffer leaves: its loads return to its input net
proc unchain_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc clock_gap {early late} {
  estimate_parasitics -placement
  return [expr {[mean_clock_arrival $late slow] - [mean_clock_arrival $early slow]}]
}

# BUFx12f gave the earliest clk_core of BUFx4, BUFx8, BUFx12f and BUFx16f (306.8, against 324.4, 311.0 and
# 307.4 ps on placement estimates, on the routed database of run C2)
set clock_flavour SL
set pad_master BUFx4_ASAP7_75t_$clock_flavour
set pad_delay_ps 20.5
chain_buffer clk_core clk_core_root_eco BUFx12f_ASAP7_75t_$clock_flavour

set pkt_pads [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[regexp {^clk_pkt_pad_[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]}
}]]
while {[llength $pkt_pads]} {
  set gap [clock_gap clk_core clk_pkt]
  puts [format "clk_pkt trails clk_core by %.1f ps with %d root pad buffers" $gap [llength $pkt_pads]]
  if {$gap < 10.0} break
  unchain_buffer [$block findInst [lindex $pkt_pads end]]
  set pkt_pads [lrange $pkt_pads 0 end-1]
}

set reg_pads 0
for {set round 0} {1} {incr round} {
  set gap [clock_gap clk_reg clk_core]
  puts [format "clk_core leads clk_reg by %.1f ps after %d pad buffers" $gap $reg_pads]
  if {$gap < 10.0} break
  if {$round == 6} {
    error "clk_reg still trails clk_core by $gap ps after $reg_pads pad buffers"
  }
  set add [expr {max(1, int(round(($gap - 5.0) / $pad_delay_ps)))}]
  for {set i 0} {$i < $add} {incr i} {
    chain_buffer clk_reg clk_reg_pad_eco_$reg_pads $pad_master
    incr reg_pads
  }
}
lappend summary [timing_summary clocks]
puts [lindex $summary end]

# Extracted parasitics of every net that the clock edits left alone; the edited nets lose their wires here
# and keep their placement estimates
set edited [eco_changed_nets {}]
foreach name $edited {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/start.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $out/start.spef
}
lappend summary [timing_summary extracted]
puts [lindex $summary end]

set eco_slew_margin_pct 15
set eco_cap_margin_pct 15
set eco_hold_margin_ps 15
set eco_setup_margin_ps 10
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct
repair_timing -hold -hold_margin $eco_hold_margin_ps
if {[sta::worst_slack -max] < $eco_setup_margin_ps} {
  repair_timing -setup -setup_margin $eco_setup_margin_ps
}
lappend summary [timing_summary repaired]
puts [lindex $summary end]

eco_legalize
write_db $out/placed.odb
eco_finish $summary [eco_route $marker_nets $reports/eco_drc.rpt] $reports/eco.rpt
