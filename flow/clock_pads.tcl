# Pad buffers at a clock port, one procedure for the tree stage and the ECO

# A pad buffer of the given master between a port and its loads, at the port; loads whose instance name
# matches keep stay on the port. The caller updates the parasitics.
proc pad_port {port name master {keep ""}} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set pad_net [odb::dbNet_create $block ${name}_net]
  $pad_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    if {$keep ne "" && [string match $keep [[$iterm getInst] getName]]} continue
    $iterm connect $pad_net
  }
  set pad [odb::dbInst_create $block $master $name]
  [$pad findITerm A] connect $port_net
  [$pad findITerm Y] connect $pad_net
  set box [[$block findBTerm $port] getBBox]
  $pad setLocation [$box xMin] [$box yMin]
  $pad setPlacementStatus PLACED
}

# Pads at a clock's port until its registers see the clock within 10 ps of clk_core's mean at SS. Each timing
# update takes minutes, so the pads go in by their estimated delay (20.5 ps at SS, run E1) and are measured
# again; update brings the parasitics up to date. Returns the number of pads.
proc pad_to_clk_core {clock name master rounds update} {
  set pads 0
  for {set round 0} {1} {incr round} {
    set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival $clock slow]}]
    puts [format "clk_core leads %s by %.1f ps at SS after %d pad buffers" $clock $gap $pads]
    if {$gap < 10.0} break
    if {$round == $rounds} {
      error "$clock still trails clk_core by $gap ps after $pads pad buffers"
    }
    set add [expr {max(1, int(round(($gap - 5.0) / 20.5)))}]
    for {set i 0} {$i < $add} {incr i} {
      pad_port $clock ${name}_$pads $master
      incr pads
    }
    {*}$update
  }
  return $pads
}
