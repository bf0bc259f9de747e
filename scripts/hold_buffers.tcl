# Hold-buffer area by capturing clock domain, and the standard-cell area, for scripts/check_hold_buffers.py
set root [pwd]
source $root/flow/settings/design.tcl
set ::env(THREADS) [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source $root/flow/kit.tcl
set ::env(RLA_SDC) $root/constraints/rla.sdc

set database $::env(RLA_DB)
if {![file exists $database]} {
  puts "error: $database is missing"
  exit 1
}
read_db $database
read_kit_liberty TT
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Standard-cell area: no macros, taps, fillers or decaps
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set cell_area [expr {$cell_area + [area_um2 $inst]}]
  incr cells
}
puts [format "cell_area %d %.3f" $cells $cell_area]

# Clocks at the first cells downstream that a clock reaches (registers, latches, clock gates and macros),
# searched through the fan-out of the buffer and the logic behind it. A macro with two clocks counts for both.
proc capture_clocks {cell} {
  set clocks {}
  set queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set seen {}
  set steps 0
  while {[llength $queue] && $steps < 5000} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    incr steps
    if {[llength [get_ports -quiet -of_objects $net]]} {
      lappend clocks port
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      set reached {}
      foreach pin [get_pins -of_objects $load_cell -filter "direction == input"] {
        foreach clock [get_property $pin clocks] {
          lappend reached [get_name $clock]
        }
      }
      if {[llength $reached]} {
        lappend clocks {*}$reached
      } else {
        lappend queue {*}[get_nets -quiet -of_objects [get_pins -of_objects $load_cell -filter "direction == output"]]
      }
    }
  }
  if {![llength $clocks]} {
    return none
  }
  return [join [lsort -unique $clocks] +]
}

# repair_timing names each buffer that it inserts for hold hold<N> (instance name prefixes of the OpenROAD
# resizer), so hold buffers are found by name. An ECO that adds hold buffers by hand must name them alike.
set pattern {^hold[0-9]+$}
set count 0
foreach cell [get_cells -quiet hold*] {
  if {![regexp $pattern [get_full_name $cell]]} continue
  set inst [sta::sta_to_db_inst $cell]
  puts [format "hold_buffer %s %s %.4f %s" [get_full_name $cell] [[$inst getMaster] getName] [area_um2 $inst] \
    [capture_clocks $cell]]
  incr count
}
puts "hold_buffers $count"
