source $::env(FLOW_VARS)
source $::env(FLOW_HOME)/scripts/util.tcl
source $::env(PLATFORM_TCL)
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set block [ord::get_db_block]

# floors
# The swaps keep 20 ps of setup at SS for the difference between the flow's
# extraction and sign-off's, and the 6 ps of hold at FF that the closure
# stage kept.
set setup_floor [expr {min(20.0, [worst_slack -max -corner slow])}]
set hold_floor [expr {min(6.0, [worst_slack -min -corner fast])}]
set slew_ceiling [expr {0.8 * [sta::max_slew_check_limit]}]

proc vt_mix { block } {
  set count [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
      dict incr count $vt
    }
  }
  set total [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
  format "RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% of %d cells" \
    [expr {100.0 * [dict get $count R] / $total}] \
    [expr {100.0 * [dict get $count L] / $total}] \
    [expr {100.0 * [dict get $count SL] / $total}] $total
}

proc leakage { } {
  set figures {}
  foreach corner $::env(CORNERS) {
    lappend figures "$corner [format %.3f [expr {[lindex [sta::design_power [sta::find_scene $corner]] 2] * 1e3}]] mW"
  }
  join $figures ", "
}

proc timing { } {
  format "setup at SS %.1f ps, hold at FF %.1f ps, slew slack %.1f ps, %d slew and %d capacitance violations" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [sta::max_slew_check_slack] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

# the worst slew on the net that an output pin drives, at its loads too,
# where the wire's resistance shows
proc net_slew { pin } {
  set slew [get_property $pin slew_max]
  set net [get_nets -quiet -of_objects $pin]
  if { [llength $net] } {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [expr {max($slew, [get_property $load slew_max])}]
    }
  }
  return $slew
}

utl::info FLW 960 "before: [vt_mix $block]; leakage [leakage]; [timing]"
# A slew miss that the closure layout already has may move by a picosecond
# as its loads change masters, but none may be added.
set slew_floor [expr {min(0.0, [sta::max_slew_check_slack]) - 1.0}]
set slew_ceiling_count [sta::max_slew_violation_count]
set capacitance_ceiling [sta::max_capacitance_violation_count]

# candidates
# Clock tree cells and clock gates keep their Vt, so skew and hold stay as
# built. A cell whose net's slew is already near the limit stays too, because
# an RVT driver is slower to switch. Spare cells keep the Vt that a metal-only
# fix will find.
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(.+_ASAP7_75t_)(L|SL)$} $master -> stem] || [regexp {^(TAPCELL|FILLER|DECAP|ICG)} $master]
       || [string match spare_* [$inst getName]] } {
    continue
  }
  set rvt [get_lib_cells -quiet */${stem}R]
  if { ![llength $rvt] } {
    continue
  }
  set cell [get_cells [$inst getName]]
  set slack ""
  set register 0
  set hold ""
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if { $direction ni {input output} } {
      continue
    }
    if { $direction eq "output" && [llength [get_property $pin clocks]] } {
      set slack ""
      break
    }
    if { [get_property $pin is_register_clock] } {
      set register 1
      continue
    }
    if { $direction eq "output" && [net_slew $pin] > $slew_ceiling } {
      set slack ""
      break
    }
    set pin_slack [get_property $pin slack_max]
    if { $pin_slack ne "INF" && ($slack eq "" || $pin_slack < $slack) } {
      set slack $pin_slack
    }
    if { $direction eq "input" } {
      set pin_hold [get_property $pin slack_min]
      if { $pin_hold ne "INF" && ($hold eq "" || $pin_hold < $hold) } {
        set hold $pin_hold
      }
    }
  }
  # Registers near a hold miss keep their Vt, since a swap changes their
  # hold time.
  if { $register && $hold ne "" && $hold < $hold_floor + 10.0 } {
    set slack ""
  }
  if { $slack ne "" } {
    lappend candidates [list $slack [get_full_name $cell] [lindex $rvt 0] [get_property $cell ref_name]]
  }
}
utl::info FLW 961 "[llength $candidates] LVT and SLVT cells can move to RVT"

# cells swapped in this round on paths under a floor; the names are taken
# from each set of paths before the next timing query, which frees them
proc failing_cells { swapped setup_floor hold_floor } {
  set names {}
  foreach {delay corner floor} [list max slow $setup_floor min fast $hold_floor] {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 500 -endpoint_path_count 1 -slack_max $floor] {
      foreach point [get_property $path points] {
        set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if { [dict exists $swapped $name] } {
          dict set names $name 1
        }
      }
    }
  }
  dict keys $names
}

# swapped drivers whose net's slew passes the flow's 20% margin below the
# limit
proc slow_drivers { swapped } {
  global slew_ceiling
  set names {}
  dict for {name master} $swapped {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      if { [net_slew $pin] > $slew_ceiling } {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc floors_held { } {
  global setup_floor hold_floor slew_floor slew_ceiling_count capacitance_ceiling
  expr {[worst_slack -max -corner slow] >= $setup_floor && [worst_slack -min -corner fast] >= $hold_floor
        && [sta::max_slew_check_slack] >= $slew_floor && [sta::max_slew_violation_count] <= $slew_ceiling_count
        && [sta::max_capacitance_violation_count] <= $capacitance_ceiling}
}

# swaps in rounds of falling slack
# The RVT masters have the same footprints, so no cell moves and no wire
# changes, and replace_cell keeps the extracted parasitics. A round that
# breaks a floor gives back the swaps on the failing paths and those whose
# output slew grows past the ceiling, up to 25 times, and is undone whole if
# it still fails, which ends the ECO. Each step gives back fewer cells. Ten
# steps left the round above 120 ps at -6.7 ps on the layout with scan chains
# in tree order, which undid it and ended the ECO at 12,531 cells. Twelve
# steps passed it, and every later round passed down to 40 ps.
set total 0
foreach threshold {200 150 120 100 80 60 50 40} {
  set swapped [dict create]
  set remaining {}
  foreach candidate $candidates {
    lassign $candidate slack name rvt master
    if { $slack > $threshold } {
      replace_cell [get_cells $name] $rvt
      dict set swapped $name $master
    } else {
      lappend remaining $candidate
    }
  }
  set candidates $remaining
  set returned 0
  for { set attempt 1 } { $attempt <= 25 && ![floors_held] } { incr attempt } {
    set failing [lsort -unique [concat [failing_cells $swapped $setup_floor $hold_floor] [slow_drivers $swapped]]]
    utl::info FLW 967 "round above $threshold ps, attempt $attempt: [llength $failing] cells on failing paths; [timing]"
    if { ![llength $failing] } {
      break
    }
    foreach name $failing {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swapped $name]] 0]
      dict unset swapped $name
      incr returned
    }
  }
  if { ![floors_held] } {
    dict for {name master} $swapped {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
    utl::info FLW 962 "round above $threshold ps undone: [timing]"
    break
  }
  incr total [dict size $swapped]
  utl::info FLW 963 "round above $threshold ps: [dict size $swapped] cells to RVT, $returned given back; [timing]"
}

utl::info FLW 964 "after: $total cells to RVT; [vt_mix $block]; leakage [leakage]; [timing]"
if { ![floors_held] || [worst_slack -max -corner slow] < 0 || [worst_slack -min -corner fast] < 0 } {
  utl::error FLW 965 "the leakage ECO leaves a miss: [timing]"
}

write_db $::env(ECO_DB)
write_verilog $::env(ECO_VERILOG) -remove_cells [find_physical_only_masters]
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO_DEF)
utl::info FLW 966 "leakage ECO written"
