# Recheck of the ECO's wiring: the router's checker over every place that the ECO routed again, in sessions
# where every net is regular, and a new route of each net that a marker names beside its neighbours.
#
# The ECO's route sessions (eco_route.tcl) hold every other net as special wiring, and their checker does not
# judge end-of-line or corner spacing against it: runs C8 and C9 left 8 markers at 3 places between rerouted
# and held nets, which only the sign-off routing check found. Routing both nets of such a marker again moved
# the marker along the held one (run C10). Here the net that the ECO changed is routed again while the
# marker's other net stays regular with its wiring and guides, so the router sees and keeps its spacing.
#
# The same script runs as three kinds of session:
#   RLA_PRINTS set       writes each routed net's wiring fingerprint from RLA_PRINTS_DB and ends
#   RLA_CHECK_TILES set  checks the listed tiles of RLA_ECO_DB and writes their markers to RLA_ECO_DRC
#   neither              the stage itself, from RLA_INPUT_DB (the ECO's result) and RLA_ROUTED_DB (the routed
#                        database before the ECO)
set flow_dir [file dirname [info script]]
source $flow_dir/settings/design.tcl
source $flow_dir/kit.tcl

# A wiring fingerprint: the length of the wire's data, its shape count and its first points. A net that the
# ECO routed again, or a new net, differs from the routed database's.
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set length [$wire length]
  set head {}
  for {set i 0} {$i < min(8, $length)} {incr i} {
    lappend head [$wire getData $i]
  }
  return [list $length [$wire count] {*}$head]
}

if {[info exists ::env(RLA_PRINTS)]} {
  read_db $::env(RLA_PRINTS_DB)
  set file [open $::env(RLA_PRINTS) w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    puts $file [list [$net getName] [wire_print $net]]
  }
  close $file
  exit
}

# A tile's checked box reaches this far beyond its core on every side, and a marker counts only in the tile
# whose core holds its centre. Where a box edge cuts wiring the checker reports end-of-line, width and
# spacing markers that the whole layout does not have (run C10), all within a few tracks of the edge.
set recheck_halo_um 1.5

if {[info exists ::env(RLA_CHECK_TILES)]} {
  read_db $::env(RLA_ECO_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($recheck_halo_um * $dbu)}]
  set file [open $::env(RLA_CHECK_TILES)]
  set tiles [split [string trim [read $file]] \n]
  close $file
  set out [open $::env(RLA_ECO_DRC) w]
  set start [clock seconds]
  foreach tile $tiles {
    lassign $tile x0 y0 x1 y1
    set report $::env(RLA_ECO_DRC).tile
    file delete -force $report
    drt::check_drc -box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]] \
      -output_file $report -marker_name recheck
    if {![file exists $report]} {
      error "the checker wrote no report for tile $tile"
    }
    set file [open $report]
    set text [read $file]
    close $file
    foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
      if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $marker -> \
        mx0 my0 mx1 my1]} {
        error "a marker of tile $tile has no box: $marker"
      }
      set cx [expr {($mx0 + $mx1) / 2.0 * $dbu}]
      set cy [expr {($my0 + $my1) / 2.0 * $dbu}]
      if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
        puts -nonewline $out "violation type:$marker"
      }
    }
  }
  close $out
  puts "[llength $tiles] tiles checked in [expr {[clock seconds] - $start}] s"
  exit
}

source $flow_dir/eco_common.tcl
set out $::env(RLA_STAGE_DIR)
set reports $::env(RLA_REPORT_DIR)
set script [info script]
read_db $::env(RLA_INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets that the ECO routed again or created
set ::env(RLA_PRINTS_DB) $::env(RLA_ROUTED_DB)
set ::env(RLA_PRINTS) $out/routed_prints.txt
if {[catch {exec openroad -no_splash -exit $script >& $out/routed_prints.log}]} {
  error "the fingerprint session failed, see $out/routed_prints.log"
}
unset ::env(RLA_PRINTS)
set routed_prints [dict create]
set file [open $out/routed_prints.txt]
while {[gets $file line] >= 0} {
  dict set routed_prints {*}$line
}
close $file
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $routed_prints $name] || [dict get $routed_prints $name] ne [wire_print $net]} {
    lappend changed $name
  }
}
puts "[llength $changed] nets routed again or new since the routed database"

# Tiles of this edge length, in a grid from the die's corner, that the nets' shapes reach within the halo
set recheck_tile_um 20.0
proc recheck_tiles {names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set size [expr {round($::recheck_tile_um * $dbu)}]
  set halo [expr {round($::recheck_halo_um * $dbu)}]
  set columns [expr {([$die xMax] - [$die xMin] + $size - 1) / $size}]
  set rows [expr {([$die yMax] - [$die yMin] + $size - 1) / $size}]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  set tiles [dict create]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set c0 [expr {max(0, ([$shape xMin] - $halo - [$die xMin]) / $size)}]
        set c1 [expr {min($columns - 1, ([$shape xMax] + $halo - [$die xMin]) / $size)}]
        set r0 [expr {max(0, ([$shape yMin] - $halo - [$die yMin]) / $size)}]
        set r1 [expr {min($rows - 1, ([$shape yMax] + $halo - [$die yMin]) / $size)}]
        for {set c $c0} {$c <= $c1} {incr c} {
          for {set r $r0} {$r <= $r1} {incr r} {
            dict set tiles $c,$r 1
          }
        }
      }
    }
  }
  set boxes {}
  foreach key [lsort [dict keys $tiles]] {
    lassign [split $key ,] c r
    set x0 [expr {[$die xMin] + $c * $size}]
    set y0 [expr {[$die yMin] + $r * $size}]
    lappend boxes [list $x0 $y0 [expr {min([$die xMax], $x0 + $size)}] [expr {min([$die yMax], $y0 + $size)}]]
  }
  return $boxes
}

# The checker in parallel sessions of the database as it stands, each on a share of the tiles; returns the
# markers as a list of {type nets layer box text}
set recheck_sessions 2
proc recheck_markers {tiles label} {
  global out reports script
  write_db $out/check_in.odb
  set threads [expr {max(1, $::env(THREADS) / $::recheck_sessions)}]
  set pipes {}
  for {set s 0} {$s < $::recheck_sessions} {incr s} {
    set share {}
    for {set i $s} {$i < [llength $tiles]} {incr i $::recheck_sessions} {
      lappend share [lindex $tiles $i]
    }
    if {$share eq ""} continue
    set file [open $out/tiles_$s.txt w]
    puts $file [join $share \n]
    close $file
    set log $reports/recheck_${label}_$s.log
    # The sessions write their own logs, so that their output does not wait on this one reading it
    set command "RLA_ECO_DB=$out/check_in.odb RLA_CHECK_TILES=$out/tiles_$s.txt RLA_ECO_DRC=$out/markers_$s.rpt\
      THREADS=$threads openroad -no_splash -exit $script > $log 2>&1"
    lappend pipes [open "|sh -c [list $command]" r] $log $out/markers_$s.rpt
  }
  set markers {}
  foreach {pipe log report} $pipes {
    if {[catch {close $pipe}]} {
      error "the ECO recheck's check session failed, see $log"
    }
    set file [open $report]
    set text [read $file]
    close $file
    foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
      if {![regexp {^\s*(.*?)\s*\n\s*srcs:([^\n]*)\n\s*bbox = ([^\n]*) on Layer (\S+)} $marker -> type srcs box \
        layer]} {
        error "unparsed marker in $report: $marker"
      }
      set nets {}
      foreach {-> name} [regexp -all -inline {net:(\S+)} $srcs] {
        lappend nets $name
      }
      lappend markers [list $type $nets $layer $box "violation type:$marker"]
    }
  }
  file delete $out/check_in.odb
  return $markers
}

# Rounds of check and route. Only markers that name a net routed since the routed database count: the rest
# of the layout passed the detailed router's own check. Of those, only markers between two or more nets are
# routed again. A marker on one net alone lies within wiring that the route session judged in full, as the
# net was regular there; the box check also reports such markers on nets that no ECO touched and that the
# detailed route and the sign-off routing check passed (run C11, recheck of run C9's ECO), so they are listed
# and left.
set recheck_rounds 3
set touched [dict create]
foreach name $changed {
  dict set touched $name 1
}
set check_nets $changed
set summary {}
set counted {}
# One-net markers stand until a later round checks their net again, keyed by the marker's text
set single_left [dict create]
for {set round 1} {1} {incr round} {
  dict for {text marker} $single_left {
    if {[lindex $marker 1 0] in $check_nets} {
      dict unset single_left $text
    }
  }
  set tiles [recheck_tiles $check_nets]
  set start [clock seconds]
  set counted {}
  set single {}
  foreach marker [recheck_markers $tiles $round] {
    set named 0
    foreach name [lindex $marker 1] {
      if {[dict exists $touched $name]} {
        set named 1
      }
    }
    if {!$named} continue
    if {[llength [lindex $marker 1]] > 1} {
      lappend counted $marker
    } else {
      lappend single $marker
      dict set single_left [lindex $marker 4] $marker
    }
  }
  lappend summary [format "check %d: %d tiles of %.0f um, %d s; markers on nets routed since the routed\
    database: %d between nets, %d on one net" $round [llength $tiles] $recheck_tile_um \
    [expr {[clock seconds] - $start}] [llength $counted] [llength $single]]
  puts [lindex $summary end]
  foreach marker [concat $counted $single] {
    lassign $marker type nets layer box
    puts "  $type on $layer at $box: $nets"
  }
  if {![llength $counted] || $round > $recheck_rounds} break

  # The nets that the ECO or an earlier round changed go again; a marker's other nets stay regular with
  # their wiring, so that the router judges the new wires against them
  set reroute [dict create]
  set keep [dict create]
  foreach marker $counted {
    foreach name [lindex $marker 1] {
      if {[dict exists $touched $name]} {
        dict set reroute $name 1
      } else {
        dict set keep $name 1
      }
    }
  }
  foreach name [concat [dict keys $reroute] [dict keys $keep]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "marker net $name is not in the design"
    }
    if {![llength [$net getGuides]]} {
      error "net $name has no route guides"
    }
  }
  foreach name [dict keys $reroute] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  write_db $out/route_in.odb
  set file [open $out/route_nets.txt w]
  puts $file [join [concat [dict keys $reroute] [dict keys $keep]] \n]
  close $file
  set ::env(RLA_ECO_DB) $out/route_in.odb
  set ::env(RLA_ECO_NETS) $out/route_nets.txt
  set ::env(RLA_ECO_WIRES) $out/route_wires.tcl
  set ::env(RLA_ECO_DRC) $reports/recheck_route_$round.rpt
  set log $reports/recheck_route_$round.log
  file delete -force $out/route_wires.tcl $::env(RLA_ECO_DRC)
  if {[catch {exec openroad -no_splash -exit $eco_route_script >& $log}]} {
    error "the ECO recheck's route session $round failed, see $log"
  }
  source $out/route_wires.tcl
  file delete $out/route_in.odb
  set found 0
  if {[file exists $::env(RLA_ECO_DRC)]} {
    set found [regexp -all -line {^\s*violation type:} [exec cat $::env(RLA_ECO_DRC)]]
  }
  lappend summary [format "route %d: %d nets routed again beside %d kept regular, %d markers in its own check" \
    $round [dict size $reroute] [dict size $keep] $found]
  puts [lindex $summary end]
  set check_nets [concat [dict keys $reroute] [dict keys $keep]]
  foreach name $check_nets {
    dict set touched $name 1
  }
}

global_connect
if {![design_is_routed -verbose]} {
  error "the ECO recheck left unrouted nets"
}
set file [open $reports/recheck.rpt w]
puts $file [join $summary \n]
puts $file [format "%-28s %d" nets_checked [llength $changed]]
puts $file [format "%-28s %d" drc_markers [llength $counted]]
puts $file [format "%-28s %d" single_net_markers_left [dict size $single_left]]
foreach marker [concat $counted [dict values $single_left]] {
  puts -nonewline $file [lindex $marker 4]
}
close $file
puts [exec cat $reports/recheck.rpt]
write_db $out/$top.odb
if {[llength $counted]} {
  puts "WARNING: the ECO recheck left [llength $counted] markers"
}
