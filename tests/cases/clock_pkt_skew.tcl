# Bad input for scripts/check_clocks.py: six delay cells ahead of the clock pin of the np_valid register, on a
# copy of the database in RLA_DB, written to RLA_OUT_DB
read_db $::env(RLA_DB)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

# The register behind the port, through its port buffer
set net [[$block findBTerm np_valid] getNet]
set target NULL
for {set depth 0} {$depth < 4 && $target eq "NULL"} {incr depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[$driver findITerm CLK] ne "NULL"} {
      set target $driver
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
}
if {$target eq "NULL"} {
  error "no register found behind np_valid"
}
puts "clock delayed at [$target getName]"

set clock [$target findITerm CLK]
set tree [$clock getNet]
set feed [odb::dbNet_create $block clock_late_0]
$clock disconnect
$clock connect $feed
for {set stage 0} {$stage < 6} {incr stage} {
  set inst [odb::dbInst_create $block $delay clock_late_$stage]
  [$inst findITerm Y] connect $feed
  if {$stage < 5} {
    set feed [odb::dbNet_create $block clock_late_[expr {$stage + 1}]]
  } else {
    set feed $tree
  }
  [$inst findITerm A] connect $feed
  $inst setLocation {*}[$target getLocation]
  $inst setPlacementStatus PLACED
}
write_db $::env(RLA_OUT_DB)
