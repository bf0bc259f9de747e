# Finishing: fill, final checks, database, DEF, netlist and GDS, then timing on extracted parasitics
set flow_dir [file dirname [info script]]
source $flow_dir/settings/design.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/kit.tcl
source $flow_dir/report.tcl
source $flow_dir/hold_report.tcl
package require json
set out $::env(RLA_STAGE_DIR)
set reports $::env(RLA_REPORT_DIR)

read_db $::env(RLA_INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slow, typical and fast corners in one session
set corners {slow SS typ TT fast FF}
read_kit_corners $corners
set ::clock_tree_built 1
read_constraints flow
read_sdc [file join $flow_dir .. constraints shift_crossings.sdc]
set_kit_rc

# Fill in every flavour, because a gap takes fill of its neighbours' implant
set fill_cells {}
foreach flavour $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect

# Final checks: legal placement, every net routed, no supply pin open
check_placement -verbose
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $reports/final_antennas.rpt

# Keep-out: its routing blockages still stand and no cell reaches into it
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in $keepout_layers} {
    lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength [lsort -unique $keepout]] != 1 || [llength $keepout] != [llength $keepout_layers]} {
  error "the keep-out blockages on [join $keepout_layers {, }] are not intact: $keepout"
}
lassign [lindex $keepout 0] kx0 ky0 kx1 ky1
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < $kx1 && $kx0 < [$box xMax] && [$box yMin] < $ky1 && $ky0 < [$box yMax]} {
    error "[$inst getName] lies in the keep-out"
  }
}

# Scan chains as recorded at stitching: the same cells in the same order, with the same inversions. Only
# buffers, inverters and the lockup latches may stand between two chain cells.
proc chain_successor {net} {
  set found {}
  set inversions {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted NULL]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $cell] && $pin eq "SI"} {
        lappend found [list flop [$inst getName] $inverted [[$inst findITerm QN] getNet]]
      } elseif {[string match DLL* $cell] && $pin eq "D"} {
        lappend found [list lockup [$inst getName] $inverted [[$inst findITerm Q] getNet]]
      } elseif {[regexp {^(BUF|HB)} $cell]} {
        lappend queue [[$inst findITerm Y] getNet] $inverted
      } elseif {[regexp {^INV} $cell]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan path from [$net getName] reaches [llength $found] chain cells: $found"
  }
  return [lindex $found 0]
}

set file [open $::env(RLA_CHAINS)]
set recorded [json::json2dict [read $file]]
close $file
foreach chain [dict get $recorded chains] {
  set net [[$block findBTerm [dict get $chain scan_in]] getNet]
  set parity 0
  foreach cell [dict get $chain cells] {
    lassign [chain_successor $net] kind name inverted net
    set parity [expr {$parity ^ $inverted}]
    if {$kind ne [dict get $cell kind] || [string map {\\[ [ \\] ]} $name] ne [dict get $cell name]} {
      error "[dict get $chain scan_in] reaches $kind $name where [dict get $cell kind] [dict get $cell name] was stitched"
    }
    if {$parity != [string is true [dict get $cell inverted]]} {
      error "$name holds [expr {$parity ? "the complement" : "the true value"}] of the bit shifted in, unlike its record"
    }
    if {$kind eq "flop"} {
      set parity [expr {!$parity}]
    }
  }
  lassign [chain_successor $net] kind name inverted
  if {$kind ne "port" || $name ne [dict get $chain scan_out]} {
    error "chain [dict get $chain index] ends at $kind $name"
  }
  if {($parity ^ $inverted) != [string is true [dict get $chain output_inverted]]} {
    error "[dict get $chain scan_out] inverts differently from its record"
  }
}
puts "[llength [dict get $recorded chains]] scan chains match their record"

# Database, netlist without physical-only cells, and DEF without the routing blockages, which would
# otherwise be streamed into the GDS
write_db $out/$top.odb
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/$top.v
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/$top.def

# GDS: the platform's KLayout technology with this run's LEF files, absolute so that the streamed vias do
# not depend on where the DEF lies. The fake SRAMs have no layout, so their cells stay empty.
set file [open $platform_dir/KLayout/asap7.lyt]
set technology [read $file]
close $file
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavours {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  lappend lefs $platform_dir/lef/$macro.lef
}
set lef_entries [join [lmap lef $lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set file [open $out/$top.lyt w]
puts -nonewline $file $technology
close $file
set gds_files [lmap vt $vt_flavours {string cat $platform_dir/gds/asap7sc7p5t_28_ $vt _220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$top -rd in_def=$out/$top.def -rd in_files=[join $gds_files " "] \
  -rd seal_file= -rd out_file=$out/$top.gds -rd tech_file=$out/$top.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Every wire segment of the database, for flow/gds_wires.py, which adds what the DEF reader left out
set file [open $out/wires.tsv w]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        puts $file [join [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
          [$shape yMax]] \t]
      }
    }
  }
}
close $file
set gds_wires [exec klayout -zz -rd gds=$out/$top.gds -rd wires=$out/wires.tsv -rd dbu=$dbu \
  -r $flow_dir/gds_wires.py 2>@ stderr]
puts $gds_wires
regexp {gds_wires pieces_added (\d+)} $gds_wires -> gds_pieces_added
file delete $out/wires.tsv

# Timing on extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$top.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $out/$top.spef
}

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

# Reports
set report [open $reports/final.rpt w]
puts $report [format "%-28s %8d" gds_wire_pieces_added $gds_pieces_added]
foreach corner [dict keys $corners] {
  foreach {check side} {setup -max hold -min} {
    puts $report [format "%-28s %8.1f %10.1f" "${check}_wns_tns_ps $corner" [sta::worst_slack -corner $corner $side] \
      [sta::total_negative_slack -corner $corner $side]]
  }
}
close $report
report_clocks $reports/final_clocks.rpt
report_hold_buffers $reports/final_hold_buffers.rpt
foreach file {final final_clocks final_hold_buffers} {
  puts [exec cat $reports/$file.rpt]
}
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/final_max.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/final_min.rpt
report_check_types -max_slew -max_capacitance -max_fanout > $reports/final_checks.rpt
