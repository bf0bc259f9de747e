# Hold-buffer report of the tree and final stages: each hold buffer counts to the clocks of the first
# registers, latches, gates or macros downstream, found by walking the nets

proc capture_clocks {inst} {
  set clocks {}
  set seen {}
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue] && [dict size $seen] < 2000} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set reached {}
      foreach input [$load getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        foreach clock [get_property [get_pins [$load getName]/[[$input getMTerm] getName]] clocks] {
          lappend reached [get_name $clock]
        }
      }
      if {[llength $reached]} {
        lappend clocks {*}$reached
      } else {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [expr {[llength $clocks] ? [join [lsort -unique $clocks] +] : "none"}]
}

proc report_hold_buffers {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set by_clock {}
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set clock [capture_clocks $inst]
    dict set by_clock $clock [expr {([dict exists $by_clock $clock] ? [dict get $by_clock $clock] : 0.0) + $area}]
    incr count
  }
  set out [open $file w]
  puts $out [format "%-24s %10s %8s" clock area_um2 pct]
  set total 0.0
  foreach clock [lsort [dict keys $by_clock]] {
    set area [dict get $by_clock $clock]
    set total [expr {$total + $area}]
    puts $out [format "%-24s %10.2f %7.2f%%" $clock $area [expr {100.0 * $area / $cell_area}]]
  }
  puts $out [format "%-24s %10.2f %7.2f%%" total $total [expr {100.0 * $total / $cell_area}]]
  puts $out [format "%-24s %10d" hold_buffers $count]
  puts $out [format "%-24s %10.2f" cell_area_um2 $cell_area]
  close $out
}
