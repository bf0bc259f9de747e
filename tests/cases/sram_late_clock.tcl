# Bad input for scripts/check_clocks.py: four delay cells ahead of the clock pin of the SRAM of bank 0 of the
# page store, on a copy of the database in RLA_DB, written to RLA_OUT_DB. The SRAM then sees the clock after
# the registers that drive it.
read_db $::env(RLA_DB)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

set target NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {u_page_store.g_bank\\\[0\\\].u_bank.u_macro} [$inst getName]]} {
    set target $inst
  }
}
if {$target eq "NULL"} {
  error "no SRAM of bank 0 found"
}
set clock NULL
foreach iterm [$target getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
    set clock $iterm
  }
}
if {$clock eq "NULL"} {
  error "[$target getName] has no connected clock pin"
}
puts "clock delayed at [$target getName]"

set tree [$clock getNet]
set feed [odb::dbNet_create $block sram_clock_late_0]
$clock disconnect
$clock connect $feed
set box [$clock getBBox]
for {set stage 0} {$stage < 4} {incr stage} {
  set inst [odb::dbInst_create $block $delay sram_clock_late_$stage]
  [$inst findITerm Y] connect $feed
  if {$stage < 3} {
    set feed [odb::dbNet_create $block sram_clock_late_[expr {$stage + 1}]]
  } else {
    set feed $tree
  }
  [$inst findITerm A] connect $feed
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}
write_db $::env(RLA_OUT_DB)
