# ECO on the routed database, in two rounds on extracted parasitics, each ending in a route of the nets that
# it touched: first the clocks (pads at the roots, buffers for clock pins over the slew limit and for the
# earliest clk_core registers), then slew, capacitance, hold and setup repair on the clocks as they are
# routed
set flow_dir [file dirname [info script]]
source $flow_dir/settings/design.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/kit.tcl
source $flow_dir/report.tcl
source $flow_dir/eco_common.tcl
source $flow_dir/clock_pads.tcl
set out $::env(RLA_STAGE_DIR)
set reports $::env(RLA_REPORT_DIR)

eco_open
# The crossings' hold in mode shift, which the func constraints leave out
read_sdc [file join $flow_dir .. constraints shift_crossings.sdc]
set db [ord::get_db]
set block [ord::get_db_block]

eco_record

# Extracted parasitics of the routed layout, from a session of its own (flow/eco_extract.tcl), which keeps
# the extractor's reordering of the wires out of this database. A net that the repair changes loses its
# extracted values.
proc eco_extract {spef} {
  set db_file [file rootname $spef].odb
  write_db $db_file
  set log [file rootname $spef].log
  set ::env(RLA_ECO_DB) $db_file
  set ::env(RLA_ECO_SPEF) $spef
  if {[catch {exec openroad -no_splash -exit [file join $::flow_dir eco_extract.tcl] >& $log}]} {
    error "the ECO's extraction session failed, see $log"
  }
  file delete $db_file
  foreach corner [dict keys $::corners] {
    read_spef -corner $corner $spef
  }
}
eco_extract $out/start.spef
set summary [list [timing_summary extracted]]
puts [lindex $summary end]

# Clock roots. The tree stage pads clk_pkt, clk_reg and clk_line to clk_core's mean arrival on placement
# estimates, which put clk_pkt 58 ps later than extraction did in run C7. In shift all four clocks run in
# phase, so a clock whose registers see the clock more than 10 ps ahead of clk_core's on the mean at SS gets
# further pad buffers at its port by the tree stage's procedure (flow/clock_pads.tcl). Each new pad sits
# between the port and the earlier first cell, so the long root net keeps its extracted values, and only
# the short net between pads has none until the final stage extracts it.
set eco_pad_buffer [$db findMaster BUFx4_ASAP7_75t_SL]
set eco_pads {}
foreach clock {clk_pkt clk_line clk_reg} {
  lappend eco_pads $clock [pad_to_clk_core $clock ${clock}_eco_pad $eco_pad_buffer 4 {}]
}

# Clock pins over the slew limit. The tree builder's last level drove some gated registers of the slices
# from up to 130 um away, and run C7 had 37 register clock pins over sign-off's 60 ps at TT, worst 168.9 ps
# (sign-off check clocks), on five nets. The limit here applies to the worst corner, which is slower than
# TT. Where every load of a net is such a pin, its driver moves to their centre, so that the long wire feeds
# one buffer input and the registers' latency stays; otherwise a new buffer at the centre of the slow pins
# takes them over. In run C8 a new buffer at the end of a 130 um wire took twelve registers from 300 to
# 334 ps at SS, and clk_core's skew to 87 ps.
set eco_clock_slew_ps 50.0
set eco_leaf_buffer [$db findMaster BUFx8_ASAP7_75t_SL]
set slow_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $eco_clock_slew_ps} {
    dict lappend slow_clock_pins [get_full_name [get_nets -of_objects $pin]] [sta::sta_to_db_pin $pin]
  }
}
set eco_leaves 0
set eco_moved_drivers 0
dict for {name iterms} $slow_clock_pins {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {round($x / [llength $iterms])}]
  set y [expr {round($y / [llength $iterms])}]
  set net [eco_find_net $name]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver ne "" && [llength [$net getBTerms]] == 0 && $loads == [llength $iterms]} {
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    puts "[$driver getName] moves to the centre of the [llength $iterms] clock pins of $name"
    incr eco_moved_drivers
    continue
  }
  set leaf_name clock_eco_leaf_$eco_leaves
  set leaf_net [odb::dbNet_create $block ${leaf_name}_net]
  $leaf_net setSigType CLOCK
  foreach iterm $iterms {
    $iterm connect $leaf_net
  }
  set leaf [odb::dbInst_create $block $eco_leaf_buffer $leaf_name]
  [$leaf findITerm A] connect $net
  [$leaf findITerm Y] connect $leaf_net
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  puts "$leaf_name takes [llength $iterms] clock pins of $name"
  incr eco_leaves
}

# clk_core skew. Extraction spread clk_core's registers at SS from the tree stage's 66.6 ps to 81.7 ps in
# run U3, against the own clock check's 80 ps, with the latest registers later and the earliest as
# before. The earliest are brought to within 72 ps of the latest, which leaves 8 ps for the routes of
# this round.
set eco_skew_target_ps 72.0
set eco_skew_buffers [eco_clock_skew $eco_skew_target_ps {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}]

# The clock changes are routed and extracted before the repair, which then times the clocks as they are
lappend summary [format "%-10s ECO pads %s, leaf buffers %d, drivers moved %d, skew buffers %d" clocks $eco_pads \
  $eco_leaves $eco_moved_drivers $eco_skew_buffers]
if {[llength [lsearch -all -not -exact [dict values $eco_pads] 0]] || $eco_leaves || $eco_moved_drivers ||
    $eco_skew_buffers} {
  eco_legalize
  lassign [eco_route {} $reports/eco_clock_drc.rpt] cells nets markers
  lappend summary [format "%-10s %d cells new, moved or resized; %d nets rerouted; %d markers" clocks $cells \
    $nets $markers]
  eco_record
  eco_extract $out/clocks.spef
  lappend summary [timing_summary clocks]
}
puts [join $summary \n]

# The parasitics are extracted, so the margins cover only the sign-off extraction's own differences. Run
# E1's 15 ps of hold margin took 3,069 buffers and moved 7,397 cells.
set eco_slew_margin_pct 5
set eco_cap_margin_pct 5
set eco_hold_margin_ps 3
set eco_setup_margin_ps 3
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct
repair_timing -hold -hold_margin $eco_hold_margin_ps
if {[sta::worst_slack -max] < $eco_setup_margin_ps} {
  repair_timing -setup -setup_margin $eco_setup_margin_ps
}
lappend summary [timing_summary repaired]
puts [lindex $summary end]

# An ECO this large belongs in the stages before routing, and would route most of the die again
set eco_cell_limit 1000
set changed 0
foreach inst [$block getInsts] {
  if {![eco_unchanged $inst]} {
    incr changed
  }
}
if {$changed > $eco_cell_limit} {
  error "the ECO changed $changed cells, more than $eco_cell_limit"
}

eco_legalize
write_db $out/placed.odb
eco_finish $summary [eco_route {} $reports/eco_drc.rpt] $reports/eco.rpt
