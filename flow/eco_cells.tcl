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

proc report_paths { label } {
  foreach pin {u_capture_pd.u_ram/wd_in[17] u_datapath.u_predistorter.g_tap[0].u_multiply.product_i[26]$_DFF_P_/SI} {
    set path [find_timing_paths -through [get_pins $pin] -path_delay min -corner fast]
    utl::info FLW 982 "$label: hold at FF to $pin [format %.1f [expr {[get_property $path slack] * 1.0}]] ps"
    set path [find_timing_paths -through [get_pins $pin] -path_delay max -corner slow]
    utl::info FLW 983 "$label: setup at SS to $pin [format %.1f [expr {[get_property $path slack] * 1.0}]] ps"
  }
}

# hold at the capture memory
# Sign-off's extraction read -1.1 ps of hold at FF from capture_sample[17]
# to the capture memory's wd_in[17], where the flow had its 10 ps margin, and
# 1.6 ps to the scan input that the same register drives. The register and
# the buffer on its memory path go from LVT to RVT, which slows both paths at
# FF. The footprints match, so the routing stands and only the GDS changes.
report_paths before
utl::info FLW 987 "before: worst hold at FF [format %.1f [worst_slack -min -corner fast]] ps"
set swaps {
  {u_datapath.capture_sample[17]$_DFF_P_ SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R}
  {place7075 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
}
foreach swap $swaps {
  lassign $swap name from to
  set cell [get_cells -quiet $name]
  set inst [expr {[llength $cell] ? [sta::sta_to_db_inst $cell] : "NULL"}]
  if { $inst eq "NULL" || [[$inst getMaster] getName] ne $from } {
    utl::error FLW 980 "$name is not a $from of this layout, so the hold ECO does not apply"
  }
  $inst swapMaster [$db findMaster $to]
  utl::info FLW 981 "$name: $from to $to"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_paths after
utl::info FLW 987 "after: worst hold at FF [format %.1f [worst_slack -min -corner fast]] ps"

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
