# moves the spare cell that carries revision bit 0 two sites east of where the plan put it
set results build/flow/results/asap7/amboseli_dpd/revision
set file [open $results/spares_used.tsv]
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line "\t"] name gate
  if { $gate eq "revision_bit0" } {
    set spare $name
  }
}
close $file

read_db $results/6_final.odb
set block [ord::get_db_block]
set inst [$block findInst $spare]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 2 * $site_width}] $y
$inst setPlacementStatus FIRM
puts "$spare moved from ($x, $y) to ([expr {$x + 2 * $site_width}], $y)"
write_db $results/6_final.odb
