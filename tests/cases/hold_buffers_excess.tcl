# Bad input for scripts/check_hold_buffers.py: buffers named as hold repair names them, ahead of flop data pins
# until they hold 15% of the cell area, on a copy of the database in RLA_DB, written to RLA_OUT_DB
read_db $::env(RLA_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set added 0
foreach inst [$block getInsts] {
  if {$added * $buffer_area > 0.15 * $cell_area} break
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$data getNet] eq "NULL"} continue
  set net [$data getNet]
  set hold [odb::dbInst_create $block $buffer hold9$added]
  set delayed [odb::dbNet_create $block hold_net_9$added]
  $data disconnect
  $data connect $delayed
  [$hold findITerm A] connect $net
  [$hold findITerm Y] connect $delayed
  $hold setLocation {*}[$inst getLocation]
  $hold setPlacementStatus PLACED
  incr added
}
puts "added $added hold buffers"
write_db $::env(RLA_OUT_DB)
