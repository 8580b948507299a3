set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc bus_pins { block names } {
  set pins {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      if { [regexp "^${name}(\\\[(\[0-9\]+)\\\])?\$" [$bterm getName] -> - index] } {
        lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
      }
    }
    if { ![llength $bits] } {
      utl::error FLW 901 "no port matches $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend pins [lindex $bit 1]
    }
  }
  return $pins
}

proc nearest_track { block layer coordinate } {
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] eq "HORIZONTAL" } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set best [lindex $tracks 0]
  foreach track $tracks {
    if { abs($track - $coordinate) < abs($best - $coordinate) } {
      set best $track
    }
  }
  return $best
}

# Pins alternate between two layers of the edge's direction and are spread
# evenly from first to last, snapped to the tracks of their layer.
proc place_edge { block edge names layers first last } {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $names]
  set step [expr {$count > 1 ? ($last - $first) / double($count - 1) : 0}]
  set index 0
  foreach name $names {
    set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$index % 2}]]]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set along [nearest_track $block $layer [expr {round(($first + $index * $step) * $dbu)}]]
    set along [expr {$along / double($dbu)}]
    switch $edge {
      west { set location [list 0 $along]; set size [list 0.1 $width] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size [list 0.1 $width] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size [list $width 0.1] }
      south { set location [list $along 0]; set size [list $width 0.1] }
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# band between the capture memories, which lie along the long edges
set capture [[ord::get_db] findMaster fakeram7_2048x39]
set capture_height [expr {min([$capture getWidth], [$capture getHeight]) / double($dbu)}]
set capture_length [expr {max([$capture getWidth], [$capture getHeight]) / double($dbu)}]
set band_bottom [expr {[$core yMin] / double($dbu) + $capture_height + 2}]
set band_top [expr {[$core yMax] / double($dbu) - $capture_height - 2}]

# west, from north to south
set west [bus_pins $block {
  car0_tdata car0_tvalid car0_tready car1_tdata car1_tvalid car1_tready
  lb_tdata lb_tvalid lb_tready
  ring_in_valid ring_in_data ring_out_valid ring_out_data
  core_clk ring_clk core_rst_n ring_rst_n
  scan_en test_mode scan_in scan_out
}]
place_edge $block west $west {M4 M6} [expr {$band_top - 1}] [expr {$band_bottom + 1}]

# east, centred on the band
set east [bus_pins $block {dac_tdata dac_tvalid}]
set middle [expr {($band_top + $band_bottom) / 2}]
place_edge $block east $east {M4 M6} [expr {$middle + 0.24 * [llength $east]}] [expr {$middle - 0.24 * [llength $east]}]

# through-bus
# Both edges use the same x for the same bit, in the strip east of the
# capture memories, bit 0 at the west end.
set strip_west [expr {[$core xMin] / double($dbu) + $capture_length + 2}]
set strip_east [expr {[$core xMax] / double($dbu) - 0.5}]
place_edge $block north [bus_pins $block tbus_in] {M5 M7} $strip_west $strip_east
place_edge $block south [bus_pins $block tbus_out] {M5 M7} $strip_west $strip_east
