# Shared by the ECO stages: the session's corners and constraints, a record of what stood before the ECO,
# and incremental routing of only what changed. Cells that an ECO does not touch keep their places.

# Slow, typical and fast corners in one session
proc eco_open {} {
  global corners signal_layers clock_layers dont_use
  read_db $::env(RLA_INPUT_DB)
  set corners {slow SS typ TT fast FF}
  read_kit_corners $corners
  set ::clock_tree_built 1
  read_constraints flow
  set_kit_rc
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_dont_use $dont_use
}

proc timing_summary {label} {
  set lines {}
  foreach corner [dict keys $::corners] {
    lappend lines [format "%-10s %-6s setup %8.1f ps  hold %8.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  lappend lines [format "%-10s slew violations %d, capacitance violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  foreach clock {clk_core clk_pkt clk_line clk_reg} {
    lappend lines [format "%-10s %-8s mean arrival at SS %6.1f ps" $label $clock [mean_clock_arrival $clock slow]]
  }
  return [join $lines \n]
}

# Each cell's master and place, and each net's pins, as they stand before the ECO
proc eco_cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc eco_net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
proc eco_record {} {
  set block [ord::get_db_block]
  set ::eco_cells {}
  foreach inst [$block getInsts] {
    dict set ::eco_cells [$inst getName] [eco_cell_state $inst]
  }
  set ::eco_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::eco_nets [$net getName] [eco_net_pins $net]
  }
  # Every netlist change from here on is routed again incrementally
  global_route -start_incremental
}

proc eco_unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::eco_cells $name] && [dict get $::eco_cells $name] eq [eco_cell_state $inst]}]
}

# Only new and resized cells move: the rest are locked while the placer legalizes
proc eco_legalize {} {
  global place_pad_sites
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [eco_unchanged $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $place_pad_sites -right $place_pad_sites
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Nets of new, moved and resized cells, nets whose pins changed, and those named in extra
proc eco_changed_nets {extra} {
  set block [ord::get_db_block]
  set dirty {}
  foreach inst [$block getInsts] {
    if {[eco_unchanged $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set dirty [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne [eco_net_pins $net]} {
      dict set dirty $name 1
    }
  }
  foreach name $extra {
    dict set dirty [[eco_find_net $name] getName] 1
  }
  return [dict keys $dirty]
}

# A net by its plain name; the database escapes the brackets of bus bits inside hierarchical names
proc eco_find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "net $name is not in the design"
}

# Route again what eco_changed_nets finds. Returns the counts of changed cells and rerouted nets, and the
# router's markers.
#
# The detailed router visits every routing window that holds a regular net with wires, which on this
# block is the whole die, whatever the guides say. The route therefore runs in sessions of their own
# (eco_route.tcl) that hold every other net as special wiring, and their new wiring comes back as
# encoder commands. Those sessions read no Liberty or parasitics.
set eco_route_script [file join [file dirname [info script]] eco_route.tcl]

# Each window of 7 by 7 gcells that a routed net's guides reach costs the route session about 45 MB until
# the end of the router's pass, and 4 s at four threads, on top of 3 GB and a minute for the held block.
# Nets go to the sessions in groups that reach at most this many windows, so that a session stays under
# 10 GB.
set eco_route_windows 120

# Nets from west to east in groups whose guides reach at most eco_route_windows routing windows
proc eco_route_groups {names} {
  set block [ord::get_db_block]
  set grid_x [[$block getGCellGrid] getGridX]
  set window [expr {7 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
  set order {}
  foreach name $names {
    set windows [dict create]
    set x_sum 0.0
    set guides [[$block findNet $name] getGuides]
    foreach guide $guides {
      set box [$guide getBox]
      for {set x [expr {[$box xMin] / $window}]} {$x <= ([$box xMax] - 1) / $window} {incr x} {
        for {set y [expr {[$box yMin] / $window}]} {$y <= ([$box yMax] - 1) / $window} {incr y} {
          dict set windows $x,$y 1
        }
      }
      set x_sum [expr {$x_sum + [$box xCenter]}]
    }
    lappend order [list $name [expr {$x_sum / max(1, [llength $guides])}] [dict keys $windows]]
  }
  set groups {}
  set group {}
  set group_windows [dict create]
  foreach entry [lsort -real -index 1 $order] {
    lassign $entry name x windows
    set merged $group_windows
    foreach key $windows {
      dict set merged $key 1
    }
    if {$group ne "" && [dict size $merged] > $::eco_route_windows} {
      lappend groups $group
      set group {}
      set merged [dict create]
      foreach key $windows {
        dict set merged $key 1
      }
    }
    lappend group $name
    set group_windows $merged
  }
  if {$group ne ""} {
    lappend groups $group
  }
  return $groups
}

proc eco_route {extra drc_report} {
  set block [ord::get_db_block]
  set cells_changed 0
  foreach inst [$block getInsts] {
    if {![eco_unchanged $inst]} {
      incr cells_changed
    }
  }
  set dirty [eco_changed_nets $extra]
  foreach name $dirty {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$cells_changed cells new, moved or resized; [llength $dirty] nets to route again"
  global_route -end_incremental -congestion_report_file [file rootname $drc_report]_congestion.rpt
  global_connect

  set groups [eco_route_groups $dirty]
  puts "[llength $dirty] nets to route in [llength $groups] sessions"

  # Route each group in a session of its own
  set dir $::env(RLA_STAGE_DIR)
  set markers 0
  set reports {}
  set index 0
  foreach group $groups {
    incr index
    # A session that leaves markers against a held net runs again with that net's wires destroyed and the
    # net routed with the group, since held nets are fixed to the router. Run C8's first session left one
    # M2 short between a new buffer's net and a held net beside its pin.
    for {set attempt 1} {1} {incr attempt} {
      write_db $dir/route_in.odb
      set file [open $dir/route_nets.txt w]
      puts $file [join $group \n]
      close $file
      set report [file rootname $drc_report]_$index.rpt
      set log [file rootname $drc_report]_$index.log
      if {$attempt > 1} {
        set report [file rootname $drc_report]_${index}_$attempt.rpt
        set log [file rootname $drc_report]_${index}_$attempt.log
      }
      set ::env(RLA_ECO_DB) $dir/route_in.odb
      set ::env(RLA_ECO_NETS) $dir/route_nets.txt
      set ::env(RLA_ECO_WIRES) $dir/route_wires.tcl
      set ::env(RLA_ECO_DRC) $report
      file delete -force $report $dir/route_wires.tcl
      if {[catch {exec openroad -no_splash -exit $::eco_route_script >& $log}]} {
        error "the ECO's route session $index failed, see $log"
      }
      source $dir/route_wires.tcl
      set found 0
      set held {}
      if {[file exists $report]} {
        set file [open $report]
        set text [read $file]
        close $file
        set found [regexp -all -line {^\s*violation type:} $text]
        foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
          if {$name ni $group && $name ni $held} {
            set net [eco_find_net $name]
            if {![$net isSpecial]} {
              lappend held [$net getName]
            }
          }
        }
      }
      puts "ECO route session $index, attempt $attempt: [llength $group] nets, $found markers,\
        [llength $held] held nets among them"
      if {!$found || ![llength $held] || $attempt == 3} break
      foreach name $held {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      lappend group {*}$held
      lappend dirty {*}$held
    }
    incr markers $found
    if {$found} {
      lappend reports $report
    }
  }
  file delete -force $drc_report
  if {$reports ne ""} {
    exec cat {*}$reports > $drc_report
  }

  global_connect
  if {![design_is_routed -verbose]} {
    error "the ECO left unrouted nets"
  }
  return [list $cells_changed [llength $dirty] $markers]
}

proc eco_finish {summary counts file} {
  lassign $counts cells nets markers
  set report [open $file w]
  puts $report [join $summary \n]
  puts $report [format "%-28s %d" cells_changed $cells]
  puts $report [format "%-28s %d" nets_rerouted $nets]
  puts $report [format "%-28s %d" drc_markers $markers]
  close $report
  puts [exec cat $file]
  write_db $::env(RLA_STAGE_DIR)/$::top.odb
  if {$markers} {
    puts "WARNING: the ECO's detailed routing left $markers markers"
  }
}

# clk_core arrival at each register clock pin at SS, in ps
proc clk_core_arrivals {} {
  set arrivals {}
  dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    dict set arrivals [get_full_name $pin] [expr {[dict get $times slow] * 1e12}]
  }
  return $arrivals
}

# Skew of clk_core at SS. The earliest registers sit in small groups close to the root, behind their own
# clock gates or on branch nets. The registers of a net that has one arriving more than target ahead of
# the latest register move behind a delay buffer on that net, the first of the ladder that brings them
# within the target without making any of them the latest. insert_buffer crashed in its legalizer on a
# routed database, so the buffer is made in the database at the registers' centre, and the ECO's
# legalization moves it. Returns the number of buffers.
proc eco_clock_skew {target ladder} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set arrivals [clk_core_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set floor [expr {$latest - $target}]
  set early {}
  dict for {pin arrival} $arrivals {
    if {$arrival < $floor} {
      set net [get_nets -of_objects [sta::find_pin $pin]]
      dict set early [get_full_name $net] $net
    }
  }
  set count 0
  dict for {name sta_net} $early {
    set net [sta::sta_to_db_net $sta_net]
    set pins {}
    foreach pin [get_pins -of_objects $sta_net -filter "direction==input"] {
      if {[dict exists $arrivals [get_full_name $pin]]} {
        lappend pins [get_full_name $pin]
      }
    }
    set times [lmap pin $pins {dict get $arrivals $pin}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]

    set buffer_name clock_eco_delay_$count
    set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
    $buffer_net setSigType CLOCK
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
      $iterm connect $buffer_net
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $ladder 0]] $buffer_name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation [expr {round($x / [llength $pins])}] [expr {round($y / [llength $pins])}]
    $buffer setPlacementStatus PLACED

    # Each master of the ladder in turn, until the group lies between floor and latest
    set fitted ""
    foreach master $ladder {
      $buffer swapMaster [$db findMaster $master]
      set shifted [lmap pin $pins {clock_arrival_at $pin}]
      set new_low [tcl::mathfunc::min {*}$shifted]
      set new_high [tcl::mathfunc::max {*}$shifted]
      if {$new_high > $latest} break
      set fitted [list $master $new_low $new_high]
      if {$new_low >= $floor} break
    }
    if {$fitted eq ""} {
      foreach pin $pins {
        [sta::sta_to_db_pin [sta::find_pin $pin]] connect $net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      puts [format "clock skew: %s stays at %.1f to %.1f ps, since every buffer makes it the latest" $name $low \
        $high]
      continue
    }
    lassign $fitted master new_low new_high
    $buffer swapMaster [$db findMaster $master]
    puts [format "clock skew: %d clock pins of %s from %.1f-%.1f to %.1f-%.1f ps behind %s" [llength $pins] $name \
      $low $high $new_low $new_high $master]
    incr count
  }
  return $count
}

# Clock arrival at one pin at SS, midway between early and late, in ps
proc clock_arrival_at {pin} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  return [expr {[dict get [lindex [dict values $arrivals] 0] slow] * 1e12}]
}
