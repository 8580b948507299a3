# Routes the capture memory nets alone on the kit's own view of fakeram7_2048x39, turned a quarter, with M4 to M5 pin escapes drawn outside the macro.
# TRIAL_ODB names a placed database that uses the wide abstract, TRIAL_DIR the run folder.
set trial_dir $::env(TRIAL_DIR)
set kit_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef
set_thread_count 4

# kit view under its own name
# The placed database already holds a master called fakeram7_2048x39 (the
# abstract), so a copy of the kit's view is read under another name.
set input [open $kit_lef]
set text [read $input]
close $input
regsub -all {\mfakeram7_2048x39\M} $text fakeram7_2048x39_kit text
set kit_copy $trial_dir/fakeram7_2048x39_kit.lef
set output [open $kit_copy w]
puts -nonewline $output $text
close $output

read_db $::env(TRIAL_ODB)
read_lef $kit_copy
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set kit [$db findMaster fakeram7_2048x39_kit]

proc um { value } {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}

proc supply_shapes { inst } {
  set shapes {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      lappend shapes [list [[$iterm getMTerm] getName] [$layer getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort $shapes
}

# capture nets
set captures {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_2048x39" } {
    lappend captures $inst
  }
}
set kept 0
set removed 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set capture 0
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "fakeram7_2048x39" } {
      set capture 1
      break
    }
  }
  if { $capture && [$net getITermCount] + [$net getBTermCount] < 64 } {
    incr kept
  } else {
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 980 "capture nets kept $kept, other nets removed $removed"

# kit view in the abstract's footprint
# The north memory takes R90, which puts the kit's pin edge at the bottom.
# The south memory takes MYR90 rather than the first floorplan's R270. Both put
# the pin edge at the top, but R270 reverses the pins along the edge, so each
# would lie up to 166 um from the cells placed for it, and it shifts the supply
# rails off the macro grid's stacks by 152 nm.
foreach inst $captures {
  set name [$inst getName]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set abstract_supply [supply_shapes $inst]
  if { [string match *u_capture_lb* $name] } {
    set orient R90
  } else {
    set orient MYR90
  }
  $inst setPlacementStatus PLACED
  if { ![$inst swapMaster $kit] } {
    utl::error FLW 981 "$name: swap to the kit's view refused"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  set supply [supply_shapes $inst]
  set same [expr {$supply eq $abstract_supply}]
  utl::info FLW 982 "$name kit view $orient at ([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]]), supply rails as the abstract's: $same"
}

# global route
# Run before the escapes are drawn, because the global router skips every net
# that already carries wiring and would leave the capture nets without guides.
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.5
global_route -verbose -congestion_report_file $trial_dir/congestion.rpt

# pin escapes
# Each signal pin gets a wrong-way M4 stub out of the macro, a VIA45 on the
# nearest M5 track and an M4 track 48 nm or more clear of the outline, and an
# M5 landing of two M4 pitches leading away from the macro. The stub covers
# the 24 nm pin square exactly, so it lies on no obstruction beyond the pin.
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set via45 [$tech findVia VIA45]
set m4_grid [[$block findTrackGrid $m4] getGridY]
set m5_grid [[$block findTrackGrid $m5] getGridX]
set m4_offset [lindex $m4_grid 0]
set m4_pitch [expr {[lindex $m4_grid 1] - [lindex $m4_grid 0]}]
set m5_offset [lindex $m5_grid 0]
set m5_pitch [expr {[lindex $m5_grid 1] - [lindex $m5_grid 0]}]
set enclosure [expr {round(0.012 * $dbu)}]
set clearance [expr {round(0.048 * $dbu)}]
set landing [expr {2 * $m4_pitch}]

set encoder [odb::new_dbWireEncoder]
set escapes 0
set supply_clashes 0
foreach inst $captures {
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    set x_pin [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y_pin [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x_via [expr {$m5_offset + round(($x_pin - $m5_offset) / double($m5_pitch)) * $m5_pitch}]
    if { [$pin yMin] == [$outline yMin] } {
      set limit [expr {[$outline yMin] - $clearance - $enclosure}]
      set y_via [expr {$m4_offset + int(floor(($limit - $m4_offset) / double($m4_pitch))) * $m4_pitch}]
      set y_land [expr {$y_via - $landing}]
    } elseif { [$pin yMax] == [$outline yMax] } {
      set limit [expr {[$outline yMax] + $clearance + $enclosure}]
      set y_via [expr {$m4_offset + int(ceil(($limit - $m4_offset) / double($m4_pitch))) * $m4_pitch}]
      set y_land [expr {$y_via + $landing}]
    } else {
      utl::error FLW 983 "[$inst getName]/[[$iterm getMTerm] getName] is not on the north or south edge"
    }

    set low [expr {min($y_via, $y_land) - $clearance}]
    set high [expr {max($y_via, $y_land) + $clearance}]
    foreach supply {VDD VSS} {
      foreach swire [[$block findNet $supply] getSWires] {
        foreach sbox [$swire getWires] {
          if { [$sbox isVia] } {
            set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [[$sbox getTechLayer] getName]
          }
          if { "M4" ni $layers && "M5" ni $layers } {
            continue
          }
          if { [$sbox xMax] >= $x_via - $clearance && [$sbox xMin] <= $x_via + $clearance
               && [$sbox yMax] >= $low && [$sbox yMin] <= $high } {
            incr supply_clashes
          }
        }
      }
    }

    set wire [$net getWire]
    if { $wire eq "NULL" } {
      $encoder begin [odb::dbWire_create $net]
    } else {
      $encoder append $wire
    }
    $encoder newPath $m4 ROUTED
    $encoder addPoint $x_pin $y_pin
    $encoder addPoint $x_pin $y_via
    if { $x_via != $x_pin } {
      $encoder addPoint $x_via $y_via
    }
    $encoder addTechVia $via45
    $encoder addPoint $x_via $y_land
    $encoder end
    incr escapes
  }
}
utl::info FLW 984 "$escapes pin escapes drawn, supply shapes within 48 nm of an escape: $supply_clashes"
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    set escape_shapes([$net getName]) [[$net getWire] count]
  }
}
write_db $trial_dir/capture_kit_view_escapes.odb

# detailed route
# A pin access failure stops the router with an error, so it is caught and
# the database is still counted and written.
set routed [expr {![catch {
  detailed_route -output_drc $trial_dir/drc.rpt -droute_end_iter 20 -verbose 1
} message]}]
if { !$routed } {
  utl::warn FLW 985 "detailed route stopped: $message"
}

# counts
# A net whose wire has no more shapes than its escapes has not been routed.
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  set name [$net getName]
  set escape [expr {[info exists escape_shapes($name)] ? $escape_shapes($name) : 0}]
  if { $wire eq "NULL" || [$wire count] <= $escape } {
    incr unrouted
  }
}
set markers 0
foreach category [$block getMarkerCategories] {
  incr markers [$category getMarkerCount]
}
utl::info FLW 986 "detailed route completed: $routed, nets routed no further than their escapes: $unrouted, markers: $markers"
write_db $trial_dir/capture_kit_view_routed.odb
