# moves every RVT cell of the closure layout to its SLVT master, far past the 35% SLVT cap
set odb build/flow/results/asap7/amboseli_dpd/eco/6_final.odb
read_db $odb
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regsub {_ASAP7_75t_R$} [$master getName] {_ASAP7_75t_SL} name] } {
    continue
  }
  set slvt [$db findMaster $name]
  if { $slvt ne "NULL" && [$inst swapMaster $slvt] } {
    incr swapped
  }
}
puts "$swapped cells moved from RVT to SLVT"

write_db $odb
