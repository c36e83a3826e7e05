read_db $::env(IN_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# two in every five standard cells go to their SLVT twin, which takes the share to about 40 %
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {![regsub {_(L|R)$} [$master getName] _SL name]} {
    continue
  }
  set twin [$db findMaster $name]
  if {$twin ne "NULL" && [incr index] % 5 < 2 && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"

write_db $::env(OUT_DB)
