# Bad input for scripts/check_hold_tt.tcl: six delay cells ahead of the clock pin of one flop that takes its D
# straight from another flop of the same clock, on a copy of the database in RLA_DB, written to RLA_OUT_DB
read_db $::env(RLA_DB)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

set target NULL
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  set clock [$inst findITerm CLK]
  if {$data eq "NULL" || $clock eq "NULL" || [$data getNet] eq "NULL"} continue
  foreach iterm [[$data getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && $driver ne $inst && [$driver findITerm CLK] ne "NULL"
        && [[$driver findITerm CLK] getNet] eq [$clock getNet]} {
      set target $inst
    }
  }
  if {$target ne "NULL"} break
}
if {$target eq "NULL"} {
  error "no flop takes its data straight from another flop"
}
puts "capture clock delayed at [$target getName]"

set clock [$target findITerm CLK]
set tree [$clock getNet]
set feed [odb::dbNet_create $block hold_late_0]
$clock disconnect
$clock connect $feed
for {set stage 0} {$stage < 6} {incr stage} {
  set inst [odb::dbInst_create $block $delay hold_late_$stage]
  [$inst findITerm Y] connect $feed
  if {$stage < 5} {
    set feed [odb::dbNet_create $block hold_late_[expr {$stage + 1}]]
  } else {
    set feed $tree
  }
  [$inst findITerm A] connect $feed
  $inst setLocation {*}[$target getLocation]
  $inst setPlacementStatus PLACED
}
write_db $::env(RLA_OUT_DB)
