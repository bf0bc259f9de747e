# Endpoint slacks of one corner as "pin hold setup" lines in RLA_SLACKS, on the parasitics that RLA_PARASITICS
# names: placement or global_routing estimates, or a SPEF file. Global routing is run again on a global-route
# database, because its routes are not kept in the database.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings/design.tcl
source $root/flow/kit.tcl

read_db $::env(RLA_DB)
read_kit_liberty $::env(RLA_CORNER)
set ::clock_tree_built 1
read_constraints flow
set_kit_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set parasitics $::env(RLA_PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics ne "global_routing"} {
  read_spef $parasitics
} else {
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M7 0.20
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
}

set endpoints [all_registers -data_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend endpoints $pin
    }
  }
}
set file [open $::env(RLA_SLACKS) w]
foreach pin $endpoints {
  puts $file "[get_full_name $pin] [get_property $pin slack_min] [get_property $pin slack_max]"
}
foreach port [all_outputs] {
  puts $file "[get_full_name $port] [get_property $port slack_min] [get_property $port slack_max]"
}
close $file
puts "endpoints written: [llength $endpoints]"
