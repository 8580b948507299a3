# moves one spare register of the closure layout two sites east of where the plan put it
set odb build/flow/results/asap7/amboseli_dpd/eco/6_final.odb
read_db $odb
set block [ord::get_db_block]

set inst [$block findInst spare_b00_sdfh_0]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 2 * $site_width}] $y
$inst setPlacementStatus FIRM
puts "spare_b00_sdfh_0 moved from ($x, $y) to ([expr {$x + 2 * $site_width}], $y)"

write_db $odb
