# Scan flop replacement by odb. OpenROAD's scan_replace crashes on this kit, so every plain flop is swapped
# for the scan flop of the same drive and flavour here. SE joins the scan enable port; SI takes the flop's
# own output until the chains are stitched, so that no scan input floats and no tie net reaches every flop.

proc replace_scan_flops {pairs enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set replaced 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> cell flavour]} continue
    if {![dict exists $pairs $cell]} continue
    set twin [$db findMaster [dict get $pairs $cell]_ASAP7_75t_$flavour]

    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    # The new flop keeps its placement region, which the floorplan gave the old one
    set scan [odb::dbInst_create $block $twin $inst_name]
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [dict get $nets [expr {[dict exists $nets QN] ? "QN" : "D"}]]
    if {$status ne "NONE"} {
      $scan setLocation {*}$location
      $scan setOrient $orient
      $scan setPlacementStatus $status
    }
    incr replaced
  }
  return $replaced
}
