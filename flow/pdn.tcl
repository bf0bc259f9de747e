# Power grid: rails on M1 and M2, straps on M5 and M6, macros joined from M5
set flow_dir [file dirname [info script]]
source $flow_dir/settings/design.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/kit.tcl
set out $::env(RLA_STAGE_DIR)

read_db $::env(RLA_INPUT_DB)
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid; its M6 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width_um -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width_um -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width_um -spacing 0.072 -pitch $pdn_m5_pitch_um -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width_um -spacing 0.096 -pitch $pdn_m6_pitch_um -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAM supply pins run across each macro on M4, so the M5 straps that cross it connect straight down
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -orient {R0 MX MY R180} \
  -halo [lrepeat 4 $macro_halo_um]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Every supply pin on its net, and both nets connected
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open
    }
  }
}
if {$open} {
  error "$open supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/$top.odb
