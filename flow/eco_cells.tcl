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
set db [ord::get_db]

# hold margin at FF
# Sign-off's extraction read -1.1 ps of hold at FF into the capture memory,
# where the flow had kept 10 ps at global route, and three more paths under
# 3 ps. The flow's extraction reads the same. Registers and buffers on paths
# under 5 ps at FF move from LVT or SLVT to RVT, wherever every path through
# them keeps 100 ps of setup at SS. The footprints match, so the routing
# stands and only the GDS changes.
set hold_target 5.0
set setup_floor 100.0
utl::info FLW 987 "before: worst hold at FF [format %.1f [worst_slack -min -corner fast]] ps, worst setup at SS [format %.1f [worst_slack -max -corner slow]] ps"
for { set round 1 } { $round <= 3 } { incr round } {
  # names first, since a later timing query frees the paths
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_target] {
    set slack [get_property $path slack]
    foreach point [lrange [get_property $path points] 0 end-1] {
      set name [get_full_name [get_property $point pin]]
      if { [string first / $name] >= 0 && ![dict exists $candidates $name] } {
        dict set candidates $name $slack
      }
    }
  }
  set swaps [dict create]
  dict for {name slack} $candidates {
    set pin [get_pins $name]
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { ![regexp {^(.*)_(L|SL)$} $master - base] || ![llength [get_lib_cells -quiet */${base}_R]] } {
      continue
    }
    if { [get_property $pin slack_max] < $setup_floor } {
      continue
    }
    dict set swaps [get_full_name $cell] [list $master ${base}_R $slack]
  }
  if { ![dict size $swaps] } {
    break
  }
  dict for {name swap} $swaps {
    lassign $swap from to slack
    set inst [sta::sta_to_db_inst [get_cells $name]]
    $inst swapMaster [$db findMaster $to]
    utl::info FLW 981 "round $round: $name $from to $to, on a path of [format %.1f $slack] ps"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
set hold [worst_slack -min -corner fast]
set setup [worst_slack -max -corner slow]
utl::info FLW 987 "after: worst hold at FF [format %.1f $hold] ps, worst setup at SS [format %.1f $setup] ps"
if { $hold < 0 || $setup < 0 } {
  utl::error FLW 980 "the hold ECO leaves a miss"
}

# scan port nets
# The stitcher put a buffer on each scan port and joined the port to it by a
# net of another name, which the netlist writer leaves unconnected to an
# input port, and left the port's old net empty. Each such net takes its
# port's name once the empty one is removed.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getName] eq [$bterm getName] } {
    continue
  }
  set old [$block findNet [$bterm getName]]
  if { $old ne "NULL" } {
    if { [llength [$old getITerms]] || [llength [$old getBTerms]] || [$old getWire] ne "NULL" } {
      utl::error FLW 984 "a net named [$bterm getName] is in use apart from its port"
    }
    odb::dbNet_destroy $old
  }
  $net rename [$bterm getName]
  incr renamed
}
utl::info FLW 985 "$renamed port nets renamed to their ports"

write_db $::env(ECO_DB)
write_verilog $::env(ECO_VERILOG) -remove_cells [find_physical_only_masters]
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO_DEF)
utl::info FLW 986 "cell ECO written"
