# Scan chains: stitched by location, domain by domain, with lockup latches between clock trees
set flow_dir [file dirname [info script]]
source $flow_dir/settings/design.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/kit.tcl
package require json::write
set out $::env(RLA_STAGE_DIR)
set reports $::env(RLA_REPORT_DIR)

read_db $::env(RLA_INPUT_DB)
read_kit_liberty $slow_corner
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock root of a net: the input port at the top of its tree, through clock gates, buffers and inverters
proc clock_root {net} {
  global root_of
  set id [$net getId]
  if {[info exists root_of($id)]} {
    return $root_of($id)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} continue
    set inputs {}
    set clock_inputs {}
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      lappend inputs $input
      if {[[$input getMTerm] getSigType] eq "CLOCK"} {
        lappend clock_inputs $input
      }
    }
    if {[llength $clock_inputs] == 1} {
      set root [clock_root [[lindex $clock_inputs 0] getNet]]
    } elseif {[llength $inputs] == 1} {
      set root [clock_root [[lindex $inputs 0] getNet]]
    } else {
      error "clock net [$net getName] is driven by [[$iterm getInst] getName], which is no buffer or clock gate"
    }
  }
  set root_of($id) $root
  return $root
}

# A synchronizer's first stage is named meta, as synthesis keeps register names (meta$_DFF_P_), or drives the
# net named meta, directly or through one inverter or buffer
proc is_first_stage {inst} {
  if {[regexp {(^|\.)meta(_|$|\.|\$)} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set names [list [$net getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(INV|BUF)} [[[$iterm getInst] getMaster] getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend names [[$output getNet] getName]
      }
    }
  }
  foreach name $names {
    if {[regexp {(^|\.)meta$} $name]} {
      return 1
    }
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock tree
set scan_masters [lmap {plain scan} $scan_pairs {set scan}]
set flops {}
set first_stages 0
foreach inst [$block getInsts] {
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_} [[$inst getMaster] getName] -> cell] || $cell ni $scan_masters} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  set root [clock_root $clock_net]
  if {$root eq ""} {
    error "clock of scan flop [$inst getName] comes from no port"
  }
  set first [is_first_stage $inst]
  incr first_stages $first
  dict lappend flops $root [list $inst {*}[center $inst] $first [$clock_net getId]]
}
set total 0
dict for {root members} $flops {
  puts [format "%-10s %6d scan flops" $root [llength $members]]
  incr total [llength $members]
}
puts "$first_stages synchronizer first stages"

# Chain lengths differ by one flop at most
set chain_count 32
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# Trees in chain order. A chain changes tree only where the paths between the two clocks are timed:
# clk_line and clk_reg meet clk_core through bounded crossings, and clk_pkt is synchronous to clk_core.
# clk_core is therefore cut in two around clk_pkt, and its first part fills its chain so that clk_pkt
# starts a chain of its own.
set tree_order {clk_line clk_core clk_pkt clk_core clk_reg}
foreach root [dict keys $flops] {
  if {$root ni $tree_order} {
    error "scan flops on $root have no place in the chain order"
  }
}

# Split a set of flops into compact groups of the given sizes by halving along the longer side
proc split_by_location {members sizes} {
  if {[llength $sizes] == 1} {
    return [list $members]
  }
  set half [expr {[llength $sizes] / 2}]
  set first_sizes [lrange $sizes 0 [expr {$half - 1}]]
  set first_count [tcl::mathop::+ {*}$first_sizes]
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
  return [concat [split_by_location [lrange $sorted 0 [expr {$first_count - 1}]] $first_sizes] \
    [split_by_location [lrange $sorted $first_count end] [lrange $sizes $half end]]]
}

# Cut the sequence of trees into the chains
set shares {}
set left {}
dict for {root members} $flops {
  dict set left $root [llength $members]
}
set chain 0
set room [lindex $lengths 0]
set position 0
foreach root $tree_order {
  if {![dict exists $flops $root]} continue
  if {$root in [lrange $tree_order [expr {$position + 1}] end]} {
    set count [expr {min($room, [dict get $left $root])}]
  } else {
    set count [dict get $left $root]
  }
  dict incr left $root -$count
  while {$count > 0} {
    if {$room == 0} {
      incr chain
      set room [lindex $lengths $chain]
    }
    set take [expr {min($count, $room)}]
    dict lappend shares $root [list $chain $position $take]
    incr count -$take
    incr room -$take
  }
  incr position
}

# Each tree's shares by location; a chain's segments then follow the tree order
set segments {}
dict for {root root_shares} $shares {
  foreach share $root_shares group [split_by_location [dict get $flops $root] [lmap share $root_shares {lindex $share 2}]] {
    lassign $share chain position
    dict lappend segments $chain [list $position $root $group]
  }
}

# Order within a segment: nearest neighbour from the given point, preferring flops on the same clock net,
# which share their branch of the tree and so need no hold delay between them. A synchronizer's first
# stage never ends a segment, since its output would then reach a port or a lockup latch besides its
# second stage.
proc order_by_location {members x y clock penalty} {
  set ordered {}
  while {[llength $members]} {
    set best 0
    set best_cost Inf
    set index 0
    foreach member $members {
      set cost [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y) + ([lindex $member 4] == $clock ? 0 : $penalty)}]
      if {$cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    set member [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend ordered $member
    lassign $member inst x y first clock
  }
  set last [lindex $ordered end]
  if {[lindex $last 3]} {
    for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
      if {![lindex $ordered $index 3]} break
    }
    if {$index < 0} {
      error "a scan segment holds only synchronizer first stages"
    }
    set member [lindex $ordered $index]
    set ordered [linsert [lreplace $ordered $index $index] end $member]
  }
  return $ordered
}

proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Connect an instance pin to a net, creating the net for an open output
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set flavour [lindex $vt_flavours 0]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$flavour]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_$flavour]
set lockups 0
set clock_change_um 10
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Scan input with its own port buffer
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect $in_net
  set previous [output_net $buffer Y scan_in_net_$chain]
  lassign [port_center "scan_in\[$chain\]"] x y
  place_near $buffer $x $y

  set cells {}
  set flop_count 0
  set previous_root ""
  set previous_clock NULL
  set clock_id -1
  foreach segment [lsort -integer -index 0 [dict get $segments $chain]] {
    lassign $segment position root members
    if {$previous_root ne ""} {
      # Lockup latch, open while the launching clock is low, so the next tree captures half a period later
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect $previous_clock
      set previous [output_net $lockup Q scan_lockup_net_$lockups]
      place_near $lockup $x $y
      lappend cells [list lockup [$lockup getName] $previous_root [expr {$flop_count % 2}]]
      incr lockups
    }
    foreach member [order_by_location $members $x $y $clock_id [expr {$clock_change_um * $dbu}]] {
      lassign $member inst x y first clock_id
      [$inst findITerm SI] connect $previous
      lappend cells [list flop [$inst getName] $root [expr {$flop_count % 2}]]
      set previous [output_net $inst QN scan_chain_net_${chain}_$flop_count]
      set previous_clock [[$inst findITerm CLK] getNet]
      incr flop_count
    }
    set previous_root $root
  }

  # Scan output: the port buffer that held it low now takes the last flop
  set out_net [$scan_out getNet]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    set driver [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$driver findITerm Y] connect $out_net
    lassign [port_center "scan_out\[$chain\]"] x y
    place_near $driver $x $y
  }
  set tie_net [[$driver findITerm A] getNet]
  [$driver findITerm A] connect $previous
  if {$tie_net ne "NULL" && $tie_net ne $previous} {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
  lappend chains [list $chain $flop_count $cells]
}
puts "$lockups lockup latches"

# Chain record for the shift simulation, one cell a line. Every SDFH flop inverts (QN only) and the lockup
# latches do not, so a flop holds the complement of the bit shifted in when its position in the chain is odd,
# and scan_out gives the complement of scan_in when the chain is odd in length.
proc json_text {text} {
  return [json::write string [string map {\\[ [ \\] ]} $text]]
}
proc json_bool {value} {
  return [expr {$value ? "true" : "false"}]
}
set file [open $out/chains.json w]
puts $file "\{"
puts $file "  \"scan_enable\": [json_text $scan_enable_port],"
puts $file "  \"lockup_cell\": [json_text [$lockup_master getName]],"
puts $file "  \"chains\": \["
foreach record $chains {
  lassign $record chain flop_count cells
  puts $file "    \{\"index\": $chain, \"scan_in\": [json_text scan_in\[$chain\]],\
 \"scan_out\": [json_text scan_out\[$chain\]], \"flops\": $flop_count,\
 \"output_inverted\": [json_bool [expr {$flop_count % 2}]], \"cells\": \["
  set lines {}
  foreach cell $cells {
    lassign $cell kind name root inverted
    lappend lines "      \{\"kind\": \"$kind\", \"name\": [json_text $name], \"clock\": \"$root\",\
 \"inverted\": [json_bool $inverted]\}"
  }
  puts $file [join $lines ",\n"]
  puts $file "    \]\}[expr {$chain < $chain_count - 1 ? "," : ""}]"
}
puts $file "  \]"
puts $file "\}"
close $file

# Legal places for the latches and buffers, and drive strength for the new nets
set_kit_rc
read_constraints flow
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
estimate_parasitics -placement
repair_design
set_placement_padding -global -left $place_pad_sites -right $place_pad_sites
detailed_placement
check_placement
global_connect

# Report
set report [open $reports/scan.rpt w]
puts $report [format "%-24s %d" scan_flops $total]
puts $report [format "%-24s %d" chains $chain_count]
puts $report [format "%-24s %d to %d" chain_length [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
puts $report [format "%-24s %d" lockup_latches $lockups]
puts $report [format "%-24s %d" first_stages $first_stages]
dict for {root members} $flops {
  puts $report [format "%-24s %d" "flops $root" [llength $members]]
}
foreach record $chains {
  lassign $record chain flop_count cells
  set trees {}
  foreach cell $cells {
    if {[lindex $cell 2] ni $trees} {
      lappend trees [lindex $cell 2]
    }
  }
  puts $report [format "chain %-2d %5d flops  %s" $chain $flop_count $trees]
}
close $report
puts [exec cat $reports/scan.rpt]

write_db $out/$top.odb
