# Hand-off views of the final layout, a session for each corner's timing model and for each mode's SDC
set flow_dir [file dirname [info script]]
source $flow_dir/settings/design.tcl
source $flow_dir/kit.tcl
set out $::env(RLA_STAGE_DIR)
set corner $::env(RLA_VIEW_CORNER)
set mode $::env(RLA_VIEW_MODE)

# A session holds one corner. With several loaded, the fast model took the slow clock-to-output.
set kit_corner [dict get {slow SS typ TT fast FF} $corner]
read_db $::env(RLA_INPUT_DB)
read_kit_liberty $kit_corner
set ::clock_tree_built 1

# Constraints of each mode, as the integrator reads them
if {$mode ne "model"} {
  read_constraints $mode
  write_sdc $out/${top}_$mode.sdc
  exit
}

# The timing model comes from the same constraints less set_driving_cell and set_load. write_timing_model
# would count the driving cell of the clock port into every arc and hide hold at the top, and it keeps the
# output load in its base delay and adds the top's load from its tables on top.
set file [open $::env(RLA_SDC)]
set constraints [read $file]
close $file
regsub -all -line {^\s*set_(driving_cell|load)\s.*$} $constraints {} constraints
set model_sdc $out/${top}_model_$corner.sdc
set file [open $model_sdc w]
puts -nonewline $file $constraints
close $file

set ::env(RLA_MODE) func
read_sdc $model_sdc

# Parasitics, read after the loads are set; ASAP7 has one set of extraction rules, so every corner's SPEF
# rests on it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${top}_$corner.spef
read_spef $out/${top}_$corner.spef

# Timing model
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out/$top.v
  file copy -force [file dirname $::env(RLA_INPUT_DB)]/$top.gds $out/$top.gds
}
