source $::env(FLOW_VARS)
set corner [expr {[info exists ::env(TARGETS_CORNER)] ? $::env(TARGETS_CORNER) : ""}]
set eco [expr {[info exists ::env(TARGETS_ECO)] && $::env(TARGETS_ECO)}]
set misses 0

proc figure { name value } {
  puts "FIGURE $name $value"
}

proc miss { message } {
  global misses
  incr misses
  puts "TARGETS: $message"
}

if { $corner ne "" } {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(TARGETS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# per-master facts
# cells without signal pins are fill, decap or taps
proc signal_pins { master } {
  global signal_pin_count
  set name [$master getName]
  if { ![info exists signal_pin_count($name)] } {
    set signal_pin_count($name) [llength [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
    }]]
  }
  return $signal_pin_count($name)
}

if { $corner eq "" } {

  # vt mix and utilisation
  # fill and decap are left out of the area, taps are counted as placed cells
  set cells 0
  set vt_count [dict create R 0 L 0 SL 0]
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if { [$master isBlock] } {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if { ![regexp {^(FILLER|DECAP)} [$master getName]] } {
      set cell_area [expr {$cell_area + $area}]
    }
    if { ![signal_pins $master] } {
      continue
    }
    incr cells
    if { ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] } {
      miss "cell [$inst getName] ([$master getName]) has no Vt of the kit"
      continue
    }
    dict incr vt_count $vt
  }
  figure std_cells $cells
  if { $cells == 0 } {
    miss "the database holds no standard cell"
    set cells 1
  }
  set slvt [expr {100.0 * [dict get $vt_count SL] / $cells}]
  set lvt [expr {100.0 * [dict get $vt_count L] / $cells}]
  set rvt [expr {100.0 * [dict get $vt_count R] / $cells}]
  figure vt_slvt_pct [format %.2f $slvt]
  figure vt_lvt_pct [format %.2f $lvt]
  figure vt_rvt_pct [format %.2f $rvt]
  if { $slvt > 35.0 } {
    miss "SLVT is [format %.2f $slvt]% of the cells, above 35%"
  }
  # the RVT floor binds only after the leakage ECO
  if { $eco && $rvt < 30.0 } {
    miss "RVT is [format %.2f $rvt]% of the cells, below 30%"
  }

  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  figure cell_area_um2 [format %.1f $cell_area]
  figure macro_area_um2 [format %.1f $macro_area]
  figure core_area_um2 [format %.1f $core_area]
  figure utilisation_pct [format %.2f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

} else {

  # clock insertion delay and skew at one corner
  # each register's early and late arrival at its clock pin, from the clock port
  if { [regexp {^([0-9])_} [file tail $::env(TARGETS_ODB)] -> stage] && $stage < 4 } {
    miss "[file tail $::env(TARGETS_ODB)] has no clock tree, so clock skew is not measured"
  } else {
    source $::env(SET_RC_TCL)
    set routed 0
    foreach net [$block getNets] {
      if { [$net getWire] ne "NULL" } {
        set routed 1
        break
      }
    }
    if { $routed } {
      extract_parasitics -ext_model_file $::env(RCX_RULES)
    } else {
      estimate_parasitics -placement
    }
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max

    foreach clock [all_clocks] {
      set name [get_name $clock]
      set count 0
      set sum 0.0
      set earliest ""
      set latest ""
      foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if { $early eq "NULL" || $late eq "NULL" } {
          continue
        }
        set early [expr {[$early arrival] * 1e12}]
        set late [expr {[$late arrival] * 1e12}]
        if { $earliest eq "" || $early < $earliest } {
          set earliest $early
        }
        if { $latest eq "" || $late > $latest } {
          set latest $late
        }
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
      }
      if { !$count } {
        miss "$name reaches no register at $corner"
        continue
      }
      set mean [expr {$sum / $count}]
      set skew [expr {$latest - $earliest}]
      figure clock_registers_${name}_${corner} $count
      figure clock_insertion_min_${name}_${corner}_ps [format %.1f $earliest]
      figure clock_insertion_mean_${name}_${corner}_ps [format %.1f $mean]
      figure clock_insertion_max_${name}_${corner}_ps [format %.1f $latest]
      figure clock_skew_${name}_${corner}_ps [format %.1f $skew]
      puts "TARGETS: $name at $corner, $count registers, insertion delay [format %.1f $earliest] to [format %.1f $latest] ps (mean [format %.1f $mean]), skew [format %.1f $skew] ps"
    }
  }
}

puts "TARGETS MISSES $misses"
