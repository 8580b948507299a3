# turns u_capture_lb half a turn in the placed database, so that its pins face the north edge
set odb build/flow/results/asap7/amboseli_dpd/base/3_3_place_gp.odb
read_db $odb
set block [ord::get_db_block]

# the memory is locked, so it is unlocked for the turn and locked again on
# the same lower left corner
set memory [$block findInst u_capture_lb.u_ram]
set box [$memory getBBox]
set x [$box xMin]
set y [$box yMin]
$memory setPlacementStatus PLACED
$memory setOrient R180
$memory setLocation $x $y
$memory setPlacementStatus LOCKED
puts "[$memory getName] is now [$memory getOrient] at $x $y"

write_db $odb
