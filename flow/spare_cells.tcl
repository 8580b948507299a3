# Sourced after the tap cells (TAPCELL_TCL), before the grid and global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# cluster contents
# A fix needs the register and a few gates of a core-clock path anywhere in
# the block; control clusters add the ring-domain registers and gates of a new
# register decode with its read data and status. Every input goes to a tie-low
# cell of the cluster, at most 20 pins each.
set vt L
set basic {
  SDFHx1 core 1
  NAND2x1 - 2  NOR2x1 - 2  INVx1 - 2  AOI22x1 - 1  OAI21x1 - 1  AO21x1 - 1
  XNOR2x1 - 2  XOR2x1 - 1  MAJx2 - 1  BUFx2 - 1  TIEHIx1 - 1
}
set control {
  SDFHx1 ring 4  SDFHx1 core 1
  NAND2x1 - 3  NOR2x1 - 3  INVx1 - 3  AOI22x1 - 2  OAI21x1 - 1  AO21x1 - 1
  NAND3x1 - 1  XNOR2x1 - 1  XOR2x1 - 1  MAJx2 - 1  BUFx2 - 1  TIEHIx1 - 1
}
set tie_fanout 20

# grid
# Every point of the cell area lies within SPARE_DISTANCE (Manhattan) of a
# cluster. A square grid of pitch p reaches p, so the pitch keeps 10% for the
# clusters' own displacement from their grid points.
set distance [expr {$::env(SPARE_DISTANCE) * $dbu}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($core_width / (0.9 * $distance)))}]
set rows [expr {int(ceil($core_height / (0.9 * $distance)))}]
set pitch_x [expr {$core_width / double($columns)}]
set pitch_y [expr {$core_height / double($rows)}]

set points {}
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    lappend points [list basic [expr {[$core xMin] + ($i + 0.5) * $pitch_x}] [expr {[$core yMin] + ($j + 0.5) * $pitch_y}]]
  }
}

# control area, at twice the density
# The grid's cell corners inside SPARE_CONTROL_AREA (x0 y0 x1 y1, um) take a
# control cluster each.
lassign $::env(SPARE_CONTROL_AREA) control_x0 control_y0 control_x1 control_y1
for {set j 1} {$j < $rows} {incr j} {
  for {set i 1} {$i < $columns} {incr i} {
    set x [expr {[$core xMin] + $i * $pitch_x}]
    set y [expr {[$core yMin] + $j * $pitch_y}]
    if { $x >= $control_x0 * $dbu && $x <= $control_x1 * $dbu && $y >= $control_y0 * $dbu && $y <= $control_y1 * $dbu } {
      lappend points [list control $x $y]
    }
  }
}

# occupied sites
# Macros with their halos, soft blockages and the tap cells are obstacles.
# The rows are indexed by their y; each keeps its list of busy intervals.
set halo_x [expr {$::env(MACRO_ROWS_HALO_X) * $dbu}]
set halo_y [expr {$::env(MACRO_ROWS_HALO_Y) * $dbu}]
set obstacles {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } else {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set row_of {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_of [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_of]]
set busy {}
foreach y $row_ys {
  set intervals {}
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if { $y0 < $y + $row_height && $y1 > $y } {
      lappend intervals [list $x0 $x1]
    }
  }
  dict set busy $y $intervals
}

proc site_free { y x0 x1 } {
  global row_of busy
  set inside 0
  foreach segment [dict get $row_of $y] {
    lassign $segment row_x0 row_x1
    if { $x0 >= $row_x0 && $x1 <= $row_x1 } {
      set inside 1
    }
  }
  if { !$inside } {
    return 0
  }
  foreach interval [dict get $busy $y] {
    lassign $interval busy_x0 busy_x1
    if { $x0 < $busy_x1 && $x1 > $busy_x0 } {
      return 0
    }
  }
  return 1
}

proc row_orient { y x } {
  global row_of
  foreach segment [dict get $row_of $y] {
    lassign $segment row_x0 row_x1 orient
    if { $x >= $row_x0 && $x < $row_x1 } {
      return $orient
    }
  }
}

# legal block for a cluster
# The cluster fills a block of three rows and the width its cells need,
# centred on the grid point; the search steps out a site or a row at a time
# until the whole block is free.
proc find_block { x y width } {
  global row_ys row_height site_width core
  set origin_x [expr {[$core xMin] + round(($x - $width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
  set origin_row [expr {int(round(($y - [$core yMin]) / double($row_height))) - 1}]
  for {set step 0} {$step < 400} {incr step} {
    foreach dx [list $step [expr {-$step}]] {
      foreach dy {0 1 -1 2 -2 3 -3} {
        set row [expr {$origin_row + $dy}]
        if { $row < 0 || $row + 3 > [llength $row_ys] } {
          continue
        }
        set x0 [expr {$origin_x + $dx * $site_width}]
        set ok 1
        foreach k {0 1 2} {
          if { ![site_free [lindex $row_ys [expr {$row + $k}]] $x0 [expr {$x0 + $width}]] } {
            set ok 0
            break
          }
        }
        if { $ok } {
          return [list $x0 $row]
        }
      }
    }
  }
  return {}
}

# clock nets
set clock_net [dict create core [[$block findBTerm core_clk] getNet] ring [[$block findBTerm ring_clk] getNet]]

# insertion
set count 0
set area 0
set index 0
set report {}
set covered 0
foreach point $points {
  lassign $point kind x y
  # a point over a macro moves to the nearest edge of its halo, or is
  # dropped where that edge lies over half a pitch away
  set moved 1
  for {set pass 0} {$moved && $pass < 8} {incr pass} {
    set moved 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if { $x > $x0 - $halo_x && $x < $x1 + $halo_x && $y > $y0 - $halo_y && $y < $y1 + $halo_y } {
        set moves [list [list [expr {$x0 - $halo_x - $x}] 0] [list [expr {$x1 + $halo_x - $x}] 0] \
          [list 0 [expr {$y0 - $halo_y - $y}]] [list 0 [expr {$y1 + $halo_y - $y}]]]
        set moves [lsort -command {apply {{a b} {
          expr {round(abs([lindex $a 0]) + abs([lindex $a 1]) - abs([lindex $b 0]) - abs([lindex $b 1]))}
        }}} $moves]
        lassign [lindex $moves 0] dx dy
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
        set moved 1
      }
    }
  }
  if { abs($x - [lindex $point 1]) + abs($y - [lindex $point 2]) > $pitch_x / 2
       || $x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax] } {
    incr covered
    continue
  }

  set name [format "spare_%s%02d" [string index $kind 0] $index]
  incr index

  set cells {}
  set pin_count 0
  foreach {type domain number} [set $kind] {
    set master [$db findMaster ${type}_ASAP7_75t_$vt]
    for {set k 0} {$k < $number} {incr k} {
      lappend cells [list $master $domain]
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK" } {
          incr pin_count
        }
      }
    }
  }
  set tie_low [$db findMaster TIELOx1_ASAP7_75t_$vt]
  for {set k 0} {$k < ($pin_count + $tie_fanout - 1) / $tie_fanout} {incr k} {
    lappend cells [list $tie_low tie]
  }

  # three rows, filled left to right and a row at a time
  set total 0
  foreach cell $cells {
    incr total [[lindex $cell 0] getWidth]
  }
  set width [expr {int(ceil($total / 3.0 / $site_width) + 2) * $site_width}]
  set found [find_block $x $y $width]
  if { $found eq "" } {
    utl::warn FLW 924 "$name: no free block near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    continue
  }
  lassign $found block_x block_row

  set cursor_x $block_x
  set row $block_row
  set placed {}
  set ties {}
  set tie_count 0
  set cell_index 0
  foreach cell $cells {
    lassign $cell master domain
    if { $cursor_x + [$master getWidth] > $block_x + $width } {
      incr row
      set cursor_x $block_x
    }
    set row_y [lindex $row_ys $row]
    set base [string tolower [regsub {x[0-9p]+$} [regsub {_ASAP7_75t_.*$} [$master getName] ""] ""]]
    set inst [odb::dbInst_create $block $master ${name}_${base}_$cell_index]
    incr cell_index
    $inst setOrient [row_orient $row_y $cursor_x]
    $inst setLocation $cursor_x $row_y
    $inst setPlacementStatus FIRM
    dict lappend busy $row_y [list $cursor_x [expr {$cursor_x + [$master getWidth]}]]
    set cursor_x [expr {$cursor_x + [$master getWidth]}]
    if { $domain eq "tie" } {
      set net [odb::dbNet_create $block ${name}_low_$tie_count]
      incr tie_count
      [$inst findITerm L] connect $net
      lappend ties $net
    } else {
      lappend placed [list $inst $domain]
    }
    incr area [expr {[$master getWidth] * [$master getHeight]}]
    incr count
  }

  # ties and clocks
  set pin_index 0
  foreach entry $placed {
    lassign $entry inst domain
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" } {
        continue
      }
      if { [$mterm getName] eq "CLK" } {
        $iterm connect [dict get $clock_net $domain]
      } else {
        $iterm connect [lindex $ties [expr {$pin_index / $tie_fanout}]]
        incr pin_index
      }
    }
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  lappend report [list $name $kind [expr {($block_x + $width / 2.0) / $dbu}] \
    [expr {([lindex $row_ys $block_row] + 1.5 * $row_height) / $dbu}]]
}

# supplies
# The grid's global connect passes over do-not-touch cells, so the spare
# cells are tied to the supply nets here, before they are marked.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
  }
}

# coverage
# The largest Manhattan distance from a row to the nearest cluster, sampled
# every 2 um along every eighth row, must stay within SPARE_DISTANCE.
set worst 0
set worst_at {}
set step [expr {2 * $dbu}]
foreach y [lmap {y - - - - - - -} $row_ys {set y}] {
  foreach segment [dict get $row_of $y] {
    lassign $segment row_x0 row_x1
    for {set x $row_x0} {$x < $row_x1} {incr x $step} {
      set nearest inf
      foreach cluster $report {
        lassign $cluster - - cluster_x cluster_y
        set d [expr {abs($x / double($dbu) - $cluster_x) + abs($y / double($dbu) - $cluster_y)}]
        if { $d < $nearest } {
          set nearest $d
        }
      }
      if { $nearest > $worst } {
        set worst $nearest
        set worst_at [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
  }
}

set kinds [lmap cluster $report {lindex $cluster 1}]
utl::info FLW 925 "spare cells: $covered grid points over macros, [llength $report] clusters ([llength [lsearch -all $kinds basic]] basic, [llength [lsearch -all $kinds control]] control), $count cells, [format %.1f [expr {$area / double($dbu) / $dbu}]] um2"
utl::info FLW 926 "spare cells: worst distance to a cluster [format %.1f $worst] um at ($worst_at), limit $::env(SPARE_DISTANCE) um"
if { $worst > $::env(SPARE_DISTANCE) } {
  utl::error FLW 927 "a row site lies [format %.1f $worst] um from the nearest spare cluster, over $::env(SPARE_DISTANCE) um"
}
