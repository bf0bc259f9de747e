# Floorplan: core size, macros, keep-out, pins and taps
set flow_dir [file dirname [info script]]
source $flow_dir/settings/design.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/kit.tcl
set out $::env(RLA_STAGE_DIR)

read_kit_lefs
read_kit_liberty $slow_corner
read_verilog $::env(RLA_NETLIST)
link_design $top
read_constraints flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Cell area for the utilization report, counted with the scan twins, because every flop is swapped before
# placement
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  foreach {plain scan} $scan_pairs {
    if {[string match ${plain}_ASAP7_75t_* $name]} {
      set twin [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
      set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_[lindex $vt_flavours 0]]
set site [$tap_master getSite]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set tap_area [expr {[um [$tap_master getWidth]] * [um [$tap_master getHeight]]}]

# Core inside the fixed outline. Macro pins lie on M4 tracks (48 nm) only where the core top is on that grid
# and the core bottom is 24 nm off it, since the south macros are flipped. With 270 nm rows from the die
# origin, that needs both the rows below the core and the rows in it to number 4 modulo 8.
lassign $die_size_um die_width die_height
set x0 [expr {round($core_margin_um / $site_width) * $site_width}]
set y0 [expr {(8 * round(($core_margin_um / $row_height - 4) / 8.0) + 4) * $row_height}]
set sites [expr {int(floor(($die_width - 2 * $x0) / $site_width + 1e-6))}]
set rows [expr {8 * int(floor((($die_height - 2 * $y0) / $row_height - 4) / 8.0 + 1e-6)) + 4}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl

# Macros, found by master and instance path
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\\.)$pattern\\." $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master at $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc macro_width {master} {
  return [um [[[ord::get_db] findMaster $master] getWidth]]
}

proc macro_height {master} {
  return [um [[[ord::get_db] findMaster $master] getHeight]]
}

# Context macros, three columns a group within the first 70 um of the west edge.
# Every pin edge faces east, towards the slice logic, with a channel in front of it. North macros keep their
# read outputs at the bottom and south macros are flipped in both axes to bring them to the top, so the
# S1 paths start at the end nearest the middle band.
set line_width [macro_width fakeram_256x128]
set line_height [macro_height fakeram_256x128]
set state_height [macro_height fakeram_256x64]
set column_pitch [expr {$line_width + $macro_channel_um}]
set context_end [expr {$x0 + 2 * $column_pitch + $line_width}]
if {$context_end - $x0 > $ctx_west_limit_um} {
  error "context macros reach [expr {$context_end - $x0}] um from the west edge"
}
foreach {first second north} {0 1 1 2 3 0} {
  if {$north} {
    set line_y [expr {$y1 - $line_height}]
    set first_state_y [expr {$y1 - $state_height}]
    set second_state_y [expr {$y1 - 2 * $state_height - $state_gap_um}]
    set orient MY
  } else {
    set line_y $y0
    set first_state_y $y0
    set second_state_y [expr {$y0 + $state_height + $state_gap_um}]
    set orient R180
  }
  put_macro [find_macro fakeram_256x128 "g_slice\\\[$first\\\]\\.u_slice\\.u_ctx_line"] $x0 $line_y $orient
  put_macro [find_macro fakeram_256x64 "g_slice\\\[$first\\\]\\.u_slice\\.u_ctx_state"] \
    [expr {$x0 + $column_pitch}] $first_state_y $orient
  put_macro [find_macro fakeram_256x64 "g_slice\\\[$second\\\]\\.u_slice\\.u_ctx_state"] \
    [expr {$x0 + $column_pitch}] $second_state_y $orient
  put_macro [find_macro fakeram_256x128 "g_slice\\\[$second\\\]\\.u_slice\\.u_ctx_line"] \
    [expr {$x0 + 2 * $column_pitch}] $line_y $orient
}

# Lane FIFOs back to back in two rows at mid-height, clear of the west edge. The west column faces west and
# holds lanes 1 and 2, whose ports lie level with the rows; the east column faces east and holds lanes 0 and 3,
# whose ports lie above and below them. Each pin edge then faces open rows on the side of its own lane logic.
# Both columns facing east (run C5) put the first column's pins against the back of the second, and drew
# the lane wiring across the macros, where only M6 runs horizontally.
set fifo_width [macro_width fakeregfile_32x46]
set fifo_height [macro_height fakeregfile_32x46]
set middle [expr {($y0 + $y1) / 2.0}]
set gap [expr {$core_height - 2 * $line_height - 2 * $macro_halo_um}]
if {$gap < 2 * $fifo_height + 2 * $macro_halo_um} {
  error "lane FIFOs do not fit between the context groups"
}
set fifo_x [expr {$x0 + $fifo_offset_um}]
set upper_y [expr {$middle + $macro_halo_um}]
set lower_y [expr {$middle - $macro_halo_um - $fifo_height}]
foreach {lane x y orient} [list \
  1 $fifo_x $upper_y R0 \
  2 $fifo_x $lower_y R0 \
  0 [expr {$fifo_x + $fifo_width}] $upper_y MY \
  3 [expr {$fifo_x + $fifo_width}] $lower_y MY] {
  put_macro [find_macro fakeregfile_32x46 "g_lane\\\[$lane\\\]\\.u_lane_fifo\\.u_ram"] $x $y $orient
}

# Banks in back-to-back pairs on the north and south edges of the east half; the slots follow the north
# banks and the bundle state the south banks. The west macro of a pair faces west and its partner east,
# so each channel takes the pin edges of two neighbours.
set east_start [expr {($x0 + $x1) / 2.0 + $macro_channel_um}]
set pair_pitch [expr {2 * $line_width + $macro_channel_um}]
foreach {banks y orient_west orient_east} [list {0 1 2 3} [expr {$y1 - $line_height}] R0 MY {4 5 6 7} $y0 MX R180] {
  foreach {west east} $banks {
    put_macro [find_macro fakeram_256x128 "g_bank\\\[$west\\\]\\.u_bank"] $east_start $y $orient_west
    put_macro [find_macro fakeram_256x128 "g_bank\\\[$east\\\]\\.u_bank"] \
      [expr {$east_start + $line_width}] $y $orient_east
    set east_start [expr {$east_start + $pair_pitch}]
  }
  set east_start [expr {($x0 + $x1) / 2.0 + $macro_channel_um}]
}
set slot_width [macro_width fakeram7_256x32]
set slot_height [macro_height fakeram7_256x32]
set slot_x [expr {$east_start + 2 * $pair_pitch}]
put_macro [find_macro fakeram7_256x32 "u_slot0"] $slot_x [expr {$y1 - $slot_height}] R0
put_macro [find_macro fakeram7_256x32 "u_slot1"] [expr {$slot_x + $slot_width}] [expr {$y1 - $slot_height}] MY
put_macro [find_macro fakeram7_128x64 "u_bundle_ram"] [expr {$east_start + 2 * $pair_pitch}] $y0 MX

# Macro legality
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] is not placed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    error "macro [$inst getName] is rotated ([$inst getOrient])"
  }
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed $inst
}

# Keep-out for the thermal and voltage monitor: no rows, a placement blockage and routing blockages
set keepout_x [expr {$x0 + $core_width / 3.0 - $keepout_size_um / 2.0}]
set keepout_y [expr {$middle - $keepout_size_um / 2.0}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size_um}] [expr {$keepout_y + $keepout_size_um}]]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < $kx1 && $kx0 < [$box xMax] && [$box yMin] < $ky1 && $ky0 < [$box yMax]} {
    error "macro [$inst getName] overlaps the keep-out"
  }
}
create_blockage -region $keepout
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] $kx0 $ky0 $kx1 $ky1
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ky0 || [$box yMin] >= $ky1} continue
  set row_site [$row getSite]
  set width [$row_site getWidth]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set left_sites [expr {($kx0 - [$box xMin]) / $width}]
  set right_x [expr {[$box xMin] + (($kx1 - [$box xMin] + $width - 1) / $width) * $width}]
  set right_sites [expr {([$box xMax] - $right_x) / $width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $left_sites $width
  odb::dbRow_create $block ${name}_east $row_site $right_x [lindex $origin 1] $orient HORIZONTAL $right_sites $width
}

# Placement regions keep the other units away from the monitor, so that the slices, drawn north and south by
# their context macros, close round it: the register block in a strip under its pins on the north edge, and
# the lane FIFO logic and distributor at the west end of the middle band round the FIFO macros. Regions for
# the slices themselves, one half of the column each, barred every other unit from the column and cost 69%
# more wire length (run C4). The regions steer global placement only, and the placement stage removes them
# before legalization, so that later buffers may go anywhere. Macros stay out of the groups, because the
# global placer counts a member macro as fixed area inside the region wherever it stands.
set column_west [expr {$context_end + $macro_halo_um}]
set column_east [expr {($x0 + $x1) / 2.0 + $macro_channel_um / 2.0}]
set regions [list \
  registers [list $column_west [expr {$y1 - $register_strip_um}] $column_east $y1] {u_regs. u_reg_port.} \
  west [list $x0 [expr {$y0 + $line_height + $macro_halo_um}] $context_end \
    [expr {$y1 - $line_height - $macro_halo_um}]] {u_distributor. g_lane[0]. g_lane[1]. g_lane[2]. g_lane[3].}]
foreach {name box prefixes} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "placement region $name has no cells"
  }
  puts [format "region %-13s %8.3f %8.3f %8.3f %8.3f  %d cells" $name {*}$box $members]
}

# Taps and end caps; rows are cut around the macros
set tap_name TAPCELL_ASAP7_75t_[lindex $vt_flavours 0]
tapcell -distance $tap_distance_um -tapcell_master $tap_name -endcap_master $tap_name \
  -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# Pins, spread evenly over a span of one side in the order given
proc place_side {side layer pins from to} {
  set step [expr {($to - $from) / double([llength $pins])}]
  set position [expr {$from + $step / 2.0}]
  set die [[ord::get_db_block] getDieArea]
  foreach pin $pins {
    switch $side {
      west { set location [list [um [$die xMin]] $position] }
      east { set location [list [um [$die xMax]] $position] }
      north { set location [list $position [um [$die yMax]]] }
      south { set location [list $position [um [$die yMin]]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name high {low 0}} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# West: the lanes over the middle third, lane 0 at the top, with the line clock and reset in the middle
set lane_pins {}
foreach lane {0 1} {
  lappend lane_pins "lane_valid\[$lane\]" "lane_start\[$lane\]" {*}[bus lane_chan [expr {10 * $lane + 9}] [expr {10 * $lane}]] \
    {*}[bus lane_data [expr {32 * $lane + 31}] [expr {32 * $lane}]]
}
lappend lane_pins clk_line rst_line_n
foreach lane {2 3} {
  lappend lane_pins "lane_valid\[$lane\]" "lane_start\[$lane\]" {*}[bus lane_chan [expr {10 * $lane + 9}] [expr {10 * $lane}]] \
    {*}[bus lane_data [expr {32 * $lane + 31}] [expr {32 * $lane}]]
}
place_side west $pin_layer_horizontal [lreverse $lane_pins] [expr {$y0 + $core_height / 3.0}] [expr {$y0 + 2 * $core_height / 3.0}]

# East: the NP link over the middle third
set np_pins [list np_valid np_ready np_sop np_eop np_err np_bundle {*}[bus np_bytes 4] {*}[bus np_chan 9] \
  {*}[bus np_data 127] rst_pkt_n]
place_side east $pin_layer_horizontal [lreverse $np_pins] [expr {$y0 + $core_height / 3.0}] [expr {$y0 + 2 * $core_height / 3.0}]

# North: the register port between the context macros and the banks, its clock in the middle
set reg_pins [list {*}[bus reg_addr 15] reg_req reg_we reg_ack clk_reg rst_reg_n {*}[bus reg_wdata 31] {*}[bus reg_rdata 31]]
set north_end [expr {($x0 + $x1) / 2.0}]
place_side north $pin_layer_vertical $reg_pins [expr {$context_end + $macro_channel_um}] $north_end

# South: scan and test pins, then the core reset and the clocks at the middle of the edge
set south_pins [list {*}[bus scan_in 31] scan_en test_mode {*}[bus scan_out 31] rst_core_n clk_pkt clk_core]
place_side south $pin_layer_vertical $south_pins [expr {$context_end + $macro_channel_um}] [expr {($x0 + $x1) / 2.0 + 1.0}]

# Report
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]
set report [open $::env(RLA_REPORT_DIR)/floorplan.rpt w]
puts $report [format "die_um          %.3f x %.3f" [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]]]
puts $report [format "core_um         %.3f x %.3f" $core_width $core_height]
puts $report [format "cell_area_um2   %.1f (scan flops)" $cell_area]
puts $report [format "macro_area_um2  %.1f" $macro_area]
puts $report [format "taps            %d" $taps]
puts $report [format "utilization_pct %.2f" $utilization]
puts $report [format "keepout_um      %.3f %.3f %.3f %.3f" {*}$keepout]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $placed] {
  set box [$inst getBBox]
  puts $report [format "%-44s %-16s %-5s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]]]
}
close $report
puts [exec cat $::env(RLA_REPORT_DIR)/floorplan.rpt]

write_db $out/$top.odb
