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
set tech [ord::get_db_tech]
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
  figure utilisation_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

  # routing layers
  # every layer that a signal wire, via or pin touches is compared with M7.
  # M8 and M9 carry supply and nothing else, and the supply must reach both.
  set top_level [[$tech findLayer M7] getRoutingLevel]
  set signal_above 0
  set signal_nets_above {}
  set supply_layers {}
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set layers {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          lappend layers [$via getTopLayer] [$via getBottomLayer]
        } else {
          lappend layers [$box getTechLayer]
        }
      }
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
        if { $opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA] } {
          set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
          lappend layers [$via getTopLayer]
        } elseif { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
          lappend layers [$decoder getLayer]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [$box getTechLayer]
        }
      }
    }
    foreach layer [lsort -unique $layers] {
      if { $supply } {
        dict set supply_layers [$layer getName] 1
      } elseif { [$layer getRoutingLevel] > $top_level } {
        incr signal_above
        lappend signal_nets_above "[$net getName] ([$layer getName])"
      }
    }
  }
  figure signal_nets_above_m7 $signal_above
  if { $signal_above } {
    miss "$signal_above signal nets reach above M7, such as [lrange $signal_nets_above 0 4]"
  }
  foreach layer {M8 M9} {
    if { ![dict exists $supply_layers $layer] } {
      miss "the supply does not reach $layer"
    }
  }
  figure supply_layers "[lsort [dict keys $supply_layers]]"

} else {

  # port register skew at one corner
  # each register's arrival is taken midway between its early and late
  # latency. The window is the larger of 5% of its clock's period and 30 ps,
  # which is 47 ps on core_clk.
  if { [regexp {^([0-9])_} [file tail $::env(TARGETS_ODB)] -> stage] && $stage < 4 } {
    miss "[file tail $::env(TARGETS_ODB)] has no clock tree, so port register skew is not measured"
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

    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set window [expr {max(0.05 * [get_property $clock period], 30.0)}]
      set sum 0.0
      set count 0
      foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
        if { [get_name [$pin instance]] in $macros } {
          continue
        }
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
          set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
          if { $path ne "NULL" } {
            lappend times [expr {[$path arrival] * 1e12}]
          }
        }
        if { [llength $times] != 2 } {
          continue
        }
        set latency [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
        set arrival([get_name [$pin instance]]) $latency
        set clock_of([get_name [$pin instance]]) $name
        set sum [expr {$sum + $latency}]
        incr count
      }
      if { !$count } {
        miss "$name reaches no register"
        continue
      }
      set mean($name) [expr {$sum / $count}]
      set window_of($name) $window
      figure clock_mean_arrival_${name}_${corner}_ps [format %.1f $mean($name)]
    }

    set groups {
      carriers_in {car0_tdata[*] car0_tvalid car1_tdata[*] car1_tvalid}
      ready_out   {car0_tready car1_tready lb_tready}
      loopback_in {lb_tdata[*] lb_tvalid}
      dac_out     {dac_tdata[*] dac_tvalid}
      bus_in      {tbus_in[*]}
      bus_out     {tbus_out[*]}
      ring_in     {ring_in_valid ring_in_data[*]}
      ring_out    {ring_out_valid ring_out_data[*]}
    }
    dict for {group names} $groups {
      set ports [get_ports $names]
      if { [get_property [lindex $ports 0] direction] eq "input" } {
        set pins [get_fanout -from $ports -endpoints_only -flat]
      } else {
        set pins [get_fanin -to $ports -startpoints_only -flat]
      }
      set registers [lsort -unique [lmap pin $pins {
        set inst [get_name [$pin instance]]
        expr {[info exists arrival($inst)] ? $inst : [continue]}
      }]]
      if { ![llength $registers] } {
        miss "$group reaches no register"
        continue
      }
      set worst 0.0
      set worst_register ""
      foreach register $registers {
        set offset [expr {$arrival($register) - $mean($clock_of($register))}]
        if { abs($offset) > abs($worst) } {
          set worst $offset
          set worst_register $register
        }
      }
      set clock $clock_of([lindex $registers 0])
      figure port_skew_${group}_${corner}_ps [format %.1f $worst]
      puts "TARGETS: $group at $corner, [llength $registers] registers on $clock, worst [format %.1f $worst] ps at $worst_register"
      if { abs($worst) > $window_of($clock) } {
        miss "$group register $worst_register is [format %.1f $worst] ps from the mean arrival of $clock at $corner, beyond [format %.1f $window_of($clock)] ps"
      }
    }
  }
}

puts "TARGETS MISSES $misses"
