# The router's checker on the nets that an ECO routed, in a session of its own in which every net is
# regular. The route sessions hold the other nets as special wiring, and their checker missed end-of-line
# and corner spacing markers between new wires and held nets: run C8's ECO reported no marker, and the
# sign-off routing check found 8 at 3 places, each between a rerouted net and one that was held.
#
# Each routed net's wiring, widened by 1 um and merged with the boxes that it overlaps, is checked with
# drt::check_drc. A box's edge cuts through other nets' wiring, where the checker reports markers that a
# whole layout does not have, so only the markers that name a routed net count. They go to RLA_ECO_DRC in
# the router's report format, an empty file for none.
set_thread_count $::env(THREADS)
read_db $::env(RLA_ECO_DB)
set block [ord::get_db_block]
set margin [expr {[$block getDbUnitsPerMicron]}]

set file [open $::env(RLA_ECO_NETS)]
set names [split [string trim [read $file]] \n]
close $file

# Bounding box of each net's wiring
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set boxes {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the design"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net $name has no wiring"
  }
  set box {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$box eq ""} {
        set box $corners
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] \
          [expr {min([lindex $box 1], [lindex $corners 1])}] [expr {max([lindex $box 2], [lindex $corners 2])}] \
          [expr {max([lindex $box 3], [lindex $corners 3])}]]
      }
    }
  }
  lassign $box x0 y0 x1 y1
  lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Overlapping boxes merge until none overlaps another
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach box $boxes {
    set joined 0
    for {set i 0} {$i < [llength $result]} {incr i} {
      set other [lindex $result $i]
      if {[overlap $box $other]} {
        lassign $box ax0 ay0 ax1 ay1
        lassign $other bx0 by0 bx1 by1
        lset result $i [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] \
          [expr {max($ay1, $by1)}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} {
      lappend result $box
    }
  }
  set boxes $result
}

set routed [dict create]
foreach name $names {
  dict set routed $name 1
}
set start [clock seconds]
set out [open $::env(RLA_ECO_DRC) w]
set count 0
set ignored 0
set index 0
foreach box $boxes {
  set report $::env(RLA_ECO_DRC).$index
  file delete -force $report
  drt::check_drc -box $box -output_file $report -marker_name eco_check_$index
  if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
    file delete $report
    foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
      set named 0
      foreach {-> name} [regexp -all -inline {net:(\S+)} $marker] {
        if {[dict exists $routed $name]} {
          set named 1
        }
      }
      if {$named} {
        puts -nonewline $out "violation type:$marker"
        incr count
      } else {
        incr ignored
      }
    }
  }
  incr index
}
close $out
puts "eco_check: [llength $names] nets in [llength $boxes] boxes, $count markers on them,\
  $ignored markers on other nets only, [expr {[clock seconds] - $start}] s"
