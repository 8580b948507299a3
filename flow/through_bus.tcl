# Through-bus second stage at the south pins
# Sourced after global placement, ahead of the scan stitching. The placer
# puts both register stages of the through-bus near the north pins, whose
# inputs they read, and leaves the second stage about 140 um from the south
# pins that it drives. The floorplan in the specification holds each second
# stage register, and the cells between it and its pin, beside its south pin,
# so that each stage drives about 129 um of wire. The bits take eight rows
# above the south core edge in turn; the detailed placer legalises them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set rows 8
set moved 0
for { set bit 0 } { $bit < 256 } { incr bit } {
  set bterm [$block findBTerm "tbus_out\[$bit\]"]
  set register [$block findInst "u_through_bus.south_stage\\\[$bit\\\]\$_DFF_P_"]
  if { $bterm eq "NULL" || $register eq "NULL" } {
    utl::error FLW 940 "through-bus bit $bit: no port or no second stage register"
  }
  # the cells from the register's output to the port, each with one load
  # apart from the scan chain's
  set chain [list $register]
  set net [[$register findITerm QN] getNet]
  while { ![llength [$net getBTerms]] } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"
           && ![string match scan_*_buffer [[$iterm getInst] getName]] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      utl::error FLW 941 "through-bus bit $bit: [llength $loads] loads on [$net getName]"
    }
    set inst [[lindex $loads 0] getInst]
    if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      utl::error FLW 942 "through-bus bit $bit: [$inst getName] between the register and the port"
    }
    lappend chain $inst
    set out ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set out [$iterm getNet]
      }
    }
    set net $out
  }
  set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
  set y [expr {[$core yMin] + ($bit % $rows) * $row_height}]
  # the port side cell centred on the pin, the register furthest west
  set x [expr {$pin_x + [[[lindex $chain end] getMaster] getWidth] / 2}]
  foreach inst [lreverse $chain] {
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
utl::info FLW 943 "$moved through-bus cells placed beside the south pins"
