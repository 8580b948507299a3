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
# The repair after global routing keeps what detailed routing took from 99%
# of the endpoints, and this stage repairs the rest. Registers and buffers on
# paths under 6 ps at FF, the margin that a top level timing the block flat
# may take, move from LVT or SLVT to RVT, wherever every path through them
# keeps 100 ps of setup at SS. The footprints match, so the routing stands
# and only the GDS changes.
set hold_target 6.0
set setup_floor 100.0
utl::info FLW 987 "before: worst hold at FF [format %.1f [worst_slack -min -corner fast]] ps, worst setup at SS [format %.1f [worst_slack -max -corner slow]] ps"
for { set round 1 } { $round <= 5 } { incr round } {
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
if { $hold < $hold_target || $setup < 0 } {
  utl::error FLW 980 "the hold ECO leaves a miss"
}

# input port nets
# The netlist writer joins an input port to its loads only where the port's
# net carries the port's name, which the stitcher gives its scan port nets.
# Outputs may share a net, which the writer joins by assignments.
set misnamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getName] ne [$bterm getName] } {
    utl::warn FLW 984 "port [$bterm getName] is on net [$net getName]"
    incr misnamed
  }
}
if { $misnamed } {
  utl::error FLW 985 "$misnamed input ports on nets of other names"
}

write_db $::env(ECO_DB)
write_verilog $::env(ECO_VERILOG) -remove_cells [find_physical_only_masters]
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO_DEF)
utl::info FLW 986 "cell ECO written"
