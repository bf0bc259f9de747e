# Detailed route of some of the nets an ECO touched, in a session of its own beside the ECO's timing
# session. Every other net is held as a special net, with its own shapes as special wires if it has any,
# so the router skips each routing window without a net to route and can neither see nor rip up the held
# nets. The new wiring goes out as a Tcl file of wire encoder commands, which the ECO session sources.
set flow_dir [file dirname [info script]]
source $flow_dir/settings/design.tcl
source $flow_dir/kit.tcl

read_db $::env(RLA_ECO_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set file [open $::env(RLA_ECO_NETS)]
set touched [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set touched $name 1
}
close $file

# Hold the untouched nets
set start [clock seconds]
set held 0
set held_shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set swire [odb::dbSWire_create $net ROUTED]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        incr held_shapes
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via {*}[$shape getViaXY] COREWIRE
          continue
        }
        # A held segment keeps its drawn ends: the router extends a special wire of shape type NONE by half
        # its width, and takes the width from the side across the given direction
        set dx [$shape getDX]
        set dy [$shape getDY]
        if {$dx % 2 && $dy % 2} {
          error "net [$net getName] has a shape of odd width and length"
        }
        if {$dy % 2 == 0 && ($dx >= $dy || $dx % 2)} {
          set direction $odb::dbSBox_HORIZONTAL
        } else {
          set direction $odb::dbSBox_VERTICAL
        }
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
          COREWIRE $direction
      }
    }
  }
  # The held net's pins are let go, since the router writes pin access back for the pins of special nets
  # from stale access points and crashes in dbITerm::setAccessPoint. Unconnected pins still block.
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  $net clearGuides
  $net setSpecial
  incr held
}
puts "$held nets held with $held_shapes shapes in [expr {[clock seconds] - $start}] s"

detailed_route -output_drc $::env(RLA_ECO_DRC) -droute_end_iter 24 -drc_report_iter_step 5 -verbose 1

# Wiring of the routed nets as encoder commands
set out [open $::env(RLA_ECO_WIRES) w]
puts $out "set block \[ord::get_db_block\]"
puts $out "set tech \[\[ord::get_db\] getTech\]"
# The tree's non-default rules belong to the block, the kit's to the technology
puts $out {proc eco_rule {name} {
  set rule [[ord::get_db_block] findNonDefaultRule $name]
  if {$rule eq "NULL"} {
    set rule [[[ord::get_db] getTech] findNonDefaultRule $name]
  }
  if {$rule eq "NULL"} {
    error "non-default rule $name is in neither the block nor the technology"
  }
  return $rule
}}
puts $out "set encoder \[odb::dbWireEncoder\]"
set decoder [odb::dbWireDecoder]
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  incr routed
  set wire [$net getWire]
  puts $out "set net \[\$block findNet [list [$net getName]]\]"
  puts $out "if {\[\$net getWire\] ne \"NULL\"} {odb::dbWire_destroy \[\$net getWire\]}"
  puts $out "\$encoder begin \[odb::dbWire_create \$net\]"
  $decoder begin $wire
  set pending {}
  # Decoder opcodes: 0 path, 1 junction, 4 point, 5 point with extension, 6 block via, 7 tech via, 8 patch,
  # 9 instance pin, 10 block pin, 11 non-default rule, 12 end
  while {1} {
    set op [$decoder next]
    # A path's non-default rule follows it in the stream, but the encoder takes it with the path
    if {$op == 11} {
      set rule [$decoder getRule]
      lappend pending "\[\[eco_rule [[$rule getNonDefaultRule] getName]\] getLayerRule\
        \[\$tech findLayer [[$rule getLayer] getName]\]\]"
      continue
    }
    if {$pending ne ""} {
      puts $out [join $pending " "]
      set pending {}
    }
    switch $op {
      0 {
        set pending [list "\$encoder newPath \[\$tech findLayer [[$decoder getLayer] getName]\] [$decoder getWireType]"]
      }
      1 {
        set pending [list "\$encoder newPath \$junction([$decoder getJunctionValue]) [$decoder getWireType]"]
      }
      4 {
        puts $out "set junction([$decoder getJunctionId]) \[\$encoder addPoint [$decoder getPoint]\]"
      }
      5 {
        puts $out "set junction([$decoder getJunctionId]) \[\$encoder addPoint [$decoder getPoint_ext]\]"
      }
      6 {
        set via [$decoder getVia]
        set name [$via getName]
        puts $out "set via \[\$block findVia [list $name]\]"
        puts $out "if {\$via eq \"NULL\"} {"
        puts $out "  set via \[odb::dbVia_create \$block [list $name]\]"
        foreach box [$via getBoxes] {
          puts $out "  odb::dbBox_create \$via \[\$tech findLayer [[$box getTechLayer] getName]\]\
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
        puts $out "}"
        puts $out "set junction([$decoder getJunctionId]) \[\$encoder addVia \$via\]"
      }
      7 {
        puts $out "set junction([$decoder getJunctionId]) \[\$encoder addTechVia \[\$tech findVia\
          [[$decoder getTechVia] getName]\]\]"
      }
      8 {
        # The decoder's getRect takes output arguments that Tcl cannot pass; the offsets follow the
        # patch's opcode in the wire's data
        set index [$decoder getJunctionId]
        puts $out "\$encoder addRect [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]"
      }
      9 {
        set iterm [$decoder getITerm]
        puts $out "\$encoder addITerm \[\[\$block findInst [list [[$iterm getInst] getName]]\] findITerm\
          [[$iterm getMTerm] getName]\]"
      }
      10 {
        puts $out "\$encoder addBTerm \[\$block findBTerm [list [[$decoder getBTerm] getName]]\]"
      }
      12 {
        break
      }
      default {
        error "net [$net getName]: wire opcode $op is not carried over"
      }
    }
  }
  puts $out "\$encoder end"
}
close $out
puts "wiring of $routed nets written to $::env(RLA_ECO_WIRES)"
