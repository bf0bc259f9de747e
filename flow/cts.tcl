# Clock trees: register trees, clock gates tapped from them, SRAM branches from the clock roots, root padding,
# then setup and hold repair at SS and FF
set flow_dir [file dirname [info script]]
source $flow_dir/settings/design.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/kit.tcl
source $flow_dir/report.tcl
source $flow_dir/hold_report.tcl
source $flow_dir/clock_pads.tcl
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

# SRAM clock pins and clock gates leave the clock nets while the trees are built. The tree builder would
# balance the SRAMs' macro tree with the registers, and it pads every free register to the latency of the
# gated branches, which took clk_core to 402 ps at SS. The gates are tapped from the register trees
# afterwards, and the SRAMs get branches of their own from the clock roots.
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

# Clock gates from synthesis are ICGx1 in RVT; they become ICGx2 in SLVT, which shortens every gated branch.
# A gate of a few registers (a page record or a plain-queue entry) has no branch to build, so it stays on
# its register tree as one more sink. Tapped like the large gates, 650 of them left clk_core's registers
# 178 ps apart before repair (run U1).
set gate_master [$db findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master
  if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] <= $small_gate_sinks + 1} continue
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

# The candidate that brings the tap closest to its target; a little more for each um of wire, so that near
# nets win a tie
proc choose_tap {candidates target base x y} {
  set best {}
  set best_cost Inf
  foreach candidate $candidates {
    lassign $candidate net driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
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

# Gate taps: a buffer beside a register tree net drives each clock gate, so that the gate's registers see
# the clock with the free registers' mean at SS. Each tap is chosen from the arrival it needs and corrected
# from the one it gets.
set gate_tap_buffer [$db findMaster BUFx4_ASAP7_75t_$clock_flavour]
set gate_sinks {}
set free {}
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
  if {$kind ne "gate"} continue
  set buffer [odb::dbInst_create $block $gate_tap_buffer clock_tap_$index]
  set tap_net [odb::dbNet_create $block clock_tap_net_$index]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  [$inst findITerm $pin] connect $tap_net
  # First guess: 115 ps through the tap, the gate and its branch
  lappend placed [list $kind $inst $pin $port $buffer 115.0]
  incr index
}

# A tap stands beside its tree net's driver, so that the long wire hangs on the tap buffer
set arrivals [register_arrivals slow]
for {set pass 0} {$pass < 4} {incr pass} {
  set candidates {}
  set means {}
  foreach port [lsort -unique [lmap tap $placed {lindex $tap 3}]] {
    dict set candidates $port [tree_nets $port slow]
    dict set means $port [mean_arrival $arrivals [dict get $free $port]]
  }
  foreach tap $placed {
    lassign $tap kind inst pin port buffer base
    lassign [location_um [$inst findITerm $pin]] x y
    set choice [choose_tap [dict get $candidates $port] [dict get $means $port] $base $x $y]
    lassign $choice net driver_x driver_y
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {round((0.95 * $driver_x + 0.05 * $x) * $dbu)}] \
      [expr {round((0.95 * $driver_y + 0.05 * $y) * $dbu)}]
    $buffer setPlacementStatus PLACED
  }
  estimate_parasitics -placement
  set arrivals [register_arrivals slow]

  # Each tap's delay beyond its tree net, from what it reached; later passes take the mean of the old and
  # new figure, because every tap also moves the registers' mean a little
  set corrected {}
  set errors {}
  foreach tap $placed {
    lassign $tap kind inst pin port buffer base
    set mean [mean_arrival $arrivals [dict get $free $port]]
    set net [[$buffer findITerm A] getNet]
    lassign [net_location $net] driver_x driver_y
    lassign [location_um [$inst findITerm $pin]] x y
    set reached [mean_arrival $arrivals [dict get $gate_sinks [$inst getName]]]
    lappend errors [expr {$reached - $mean}]
    set measured [expr {$reached - [net_arrival $net $port slow] - 0.25 * (abs($driver_x - $x) + abs($driver_y - $y))}]
    lappend corrected [list $kind $inst $pin $port $buffer [expr {$pass ? 0.5 * ($base + $measured) : $measured}]]
  }
  set placed $corrected
  puts [format "gate taps, pass %d: %.1f to %.1f ps off target" $pass \
    [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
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
    pad_port $port ${port}_free_pad_$pads $pad_buffer clock_tap_*
    estimate_parasitics -placement
  }
}

# A buffer at the clk_core pin takes the long root wire off the port's driver. On the routed database of run
# C2 it took 47 ps off clk_core's mean on placement estimates, with BUFx12f the best of BUFx4, BUFx8, BUFx12f
# and BUFx16f (run E1).
set pad_buffer [$db findMaster BUFx12f_ASAP7_75t_$clock_flavour]
pad_port clk_core clk_core_root $pad_buffer
estimate_parasitics -placement
set pad_buffer [$db findMaster BUFx4_ASAP7_75t_$clock_flavour]

# SRAM branches
# Each SRAM clock pin gets a buffer beside it, fed by BUFx12f repeaters every 60 um up the free column above
# its port and across to the pin. Tapping late register tree nets left SRAMs far from an early net 81 ps
# behind their target at SS (run C5), and the tree builder's macro tree hung twelve SRAMs on one buffer
# (run T1). 60 um beat 35, 40 and 50 um, and BUFx12f beat BUFx10 and BUFx16f; 75 to 125 um and BUFx24
# did worse (run T2).
proc driving_registers {inst} {
  set found {}
  set seen {}
  set queue {}
  foreach iterm [$inst getITerms] {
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
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock]} continue
      if {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
        dict set found [plain [$driver getName]]/CLK 1
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

proc branch_buffer {master name input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A spot on a macro or its 2 um halo moves sideways to the middle of the channel on the nearer side;
# legalization moved such buffers up to 50 um (run T1)
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}
proc clear_of_macros {x y} {
  set best $x
  set best_shift Inf
  foreach direction {-1 1} {
    set moved $x
    for {set step 0} {$step < 8} {incr step} {
      set covering ""
      foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$moved > $x0 - 3.0 && $moved < $x1 + 3.0 && $y > $y0 - 3.0 && $y < $y1 + 3.0} {
          set covering $box
        }
      }
      if {$covering eq ""} break
      lassign $covering x0 y0 x1 y1
      set moved [expr {$direction < 0 ? $x0 - 4.0 : $x1 + 4.0}]
    }
    if {$covering eq "" && abs($moved - $x) < $best_shift} {
      set best $moved
      set best_shift [expr {abs($moved - $x)}]
    }
  }
  return $best
}

# The branch to the north rows starts on the clk_core port net, ahead of the root pad, and the others behind
# it. The north SRAMs sit about 360 um of wire from the port and gain the root pad's delay; the port's driver
# sees a second input, which slows the registers by about 10 ps at SS (run T2). Each row has a column
# of its own: rows sharing one loaded its repeaters with each other's branches, which cost the north row
# 10 ps at SS.
set chain_master [$db findMaster BUFx12f_ASAP7_75t_$clock_flavour]
set head_master [$db findMaster BUFx16f_ASAP7_75t_$clock_flavour]
set chain_spacing_um 60.0
set north_rise_um 150.0
set heads {}
set shared {}
set chains {}
set index 0
foreach tap [lsearch -all -inline -index 0 $taps macro] {
  lassign $tap kind inst pin port
  lassign [location_um [$inst findITerm $pin]] x y
  set port_net [[$block findBTerm $port] getNet]
  lassign [net_location $port_net] port_x port_y
  set north [expr {$y - $port_y > $north_rise_um}]
  set root_pad [$block findInst ${port}_root]
  if {$root_pad eq "NULL"} {
    set net $port_net
  } else {
    if {![dict exists $heads $port $north]} {
      set input [expr {$north ? $port_net : [[$root_pad findITerm Y] getNet]}]
      lassign [location_um [$root_pad findITerm Y]] head_x head_y
      dict set heads $port $north [branch_buffer $head_master ${port}_sram_head_$north $input $head_x $head_y]
    }
    set net [[[dict get $heads $port $north] findITerm Y] getNet]
  }

  # Repeaters every chain spacing, none within 18 um of the pin, where the SRAM's own buffer stands
  lassign [net_location $net] root_x root_y
  set rise [expr {abs($y - $root_y)}]
  set length [expr {$rise + abs($x - $root_x)}]
  for {set along $chain_spacing_um} {$along < $length - 0.3 * $chain_spacing_um} {set along [expr {$along + $chain_spacing_um}]} {
    if {$along <= $rise} {
      set buffer_x $root_x
      set buffer_y [expr {$root_y + ($y > $root_y ? $along : -$along)}]
    } else {
      set buffer_x [expr {$root_x + ($x > $root_x ? $along - $rise : $rise - $along)}]
      set buffer_y $y
    }
    set key [list [$net getName] [expr {round($buffer_x)}] [expr {round($buffer_y)}] [expr {round($y)}]]
    if {![dict exists $shared $key]} {
      set buffer_x [clear_of_macros $buffer_x $buffer_y]
      dict set shared $key [branch_buffer $chain_master sram_clock_[dict size $shared] $net $buffer_x $buffer_y]
    }
    set net [[[dict get $shared $key] findITerm Y] getNet]
  }
  set leaf [branch_buffer $chain_master sram_clock_leaf_$index $net [clear_of_macros $x $y] $y]
  [$inst findITerm $pin] connect [[$leaf findITerm Y] getNet]
  lappend chains [list $inst $pin $port $leaf [driving_registers $inst]]
  incr index
}
puts "[llength $chains] SRAM clock pins on [expr {[dict size $heads] + [dict size $shared] + $index}] branch buffers"
estimate_parasitics -placement

# Clock latency in ps of every register, by clock, pin and corner
proc register_latencies {} {
  set times {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set times $clock [sta::get_full_name $pin] [dict map {corner seconds} $corners {expr {$seconds * 1e12}}]
    }
  }
  return $times
}

# Each SRAM's lead at both corners: the mean latency of the registers of its clock that drive its inputs,
# less its own; empty where no register of its clock drives it
proc sram_leads {chains times} {
  set leads {}
  foreach corner {slow fast} {
    set values {}
    foreach chain $chains {
      lassign $chain inst pin port leaf registers
      set arrivals [lmap register $registers {
        if {![dict exists $times $port $register]} continue
        dict get $times $port $register $corner
      }]
      if {![llength $arrivals]} {
        lappend values ""
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      lappend values [expr {$mean - [clock_arrival_ps [$inst getName]/$pin $corner]}]
    }
    dict set leads $corner $values
  }
  return $leads
}

proc least {values} {
  return [tcl::mathfunc::min {*}[lsearch -all -inline -not $values ""]]
}

# Register pads between the clk_core port and its root pad, behind the north branch's head, while an SRAM
# leads by less than 20 ps at FF and the latest register stays within 335 ps at SS. They delay every register
# and no SRAM. The limit leaves room for scripts/check_clocks.py, which takes the late arrival and reads the
# latest register 8 ps later than this midway figure (run T2).
set latest_limit_ps 335.0
set pad_delay_ps 20.5
for {set pads 0} {1} {incr pads} {
  set times [register_latencies]
  set leads [sram_leads $chains $times]
  set latest [tcl::mathfunc::max {*}[lmap {pin corners} [dict get $times clk_core] {dict get $corners slow}]]
  puts [format "least SRAM lead %.1f ps at SS and %.1f ps at FF, latest clk_core register %.1f ps at SS, after %d register pads" \
    [least [dict get $leads slow]] [least [dict get $leads fast]] $latest $pads]
  if {[least [dict get $leads fast]] >= 20.0 || $latest + $pad_delay_ps > $latest_limit_ps} break
  pad_port clk_core clk_core_register_pad_$pads $pad_buffer clk_core_sram_head_*
  estimate_parasitics -placement
}

# Pads in front of each SRAM's own buffer until its lead at SS is within a pad of 90 ps. A chain of buffers
# speeds up with the registers' tree at FF, so it keeps most of its lead there; above 180 ps the SRAMs'
# 218 ps read data would come back inside the flops' hold window.
set macro_lead_ps 90.0
set pads 0
for {set round 0} {$round < 4} {incr round} {
  set leads [dict get [sram_leads $chains [register_latencies]] slow]
  set known [lsearch -all -inline -not $leads ""]
  puts [format "SRAMs lead their registers by %.1f to %.1f ps at SS after %d pad buffers" \
    [tcl::mathfunc::min {*}$known] [tcl::mathfunc::max {*}$known] $pads]
  set padded {}
  foreach chain $chains lead $leads {
    lassign $chain inst pin port first registers
    set add [expr {$lead eq "" ? 0 : int(floor(($lead - $macro_lead_ps) / $pad_delay_ps))}]
    for {set i 0} {$i < $add} {incr i} {
      set pad [branch_buffer $pad_buffer sram_clock_pad_$pads [[$first findITerm A] getNet] \
        {*}[lmap value [$first getLocation] {expr {$value / double($dbu)}}]]
      [$first findITerm A] connect [[$pad findITerm Y] getNet]
      set first $pad
      incr pads
    }
    lappend padded [list $inst $pin $port $first $registers]
  }
  if {$padded eq $chains} break
  set chains $padded
  estimate_parasitics -placement
}
foreach chain $chains lead [dict get [sram_leads $chains [register_latencies]] fast] {
  lassign $chain inst pin
  if {$lead ne ""} {
    puts [format "%s lead at FF %.1f ps" [plain [$inst getName]]/$pin $lead]
  }
}

# clk_pkt padding at its root, so that its registers see the clock with clk_core's insertion delay
for {set pads 0} {1} {incr pads} {
  set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_pkt slow]}]
  puts [format "clk_core leads clk_pkt by %.1f ps after %d pad buffers" $gap $pads]
  if {$gap < 8.0} break
  if {$pads == 30} {
    error "clk_pkt still trails clk_core by $gap ps after $pads pad buffers"
  }
  pad_port clk_pkt clk_pkt_pad_$pads $pad_buffer
  estimate_parasitics -placement
}

# clk_reg and clk_line padding at their roots to clk_core's mean. In shift all four clocks run in phase, and
# clk_reg's short tree left the register port's crossings into clk_core 210 ps short of hold there (run S1);
# clk_line's left its registers 115 ps ahead of the clk_core synchronizers that they feed (run C7).
foreach clock {clk_reg clk_line} {
  pad_to_clk_core $clock ${clock}_pad $pad_buffer 6 {estimate_parasitics -placement}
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
