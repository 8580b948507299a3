source $::env(FLOW_VARS)
source $::env(FLOW_HOME)/scripts/util.tcl
source $::env(PLATFORM_TCL)
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc

# A master swap drops the parasitics of the nets on the cell, so the routed
# design's extraction is read again after every change. The wires stay as
# they are and the footprints match, so the file still holds.
proc refresh_parasitics { } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}
refresh_parasitics
set block [ord::get_db_block]
set db [ord::get_db]

proc vt_mix { block } {
  set count [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    if { [regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]] } {
      dict incr count $vt
    }
  }
  set total [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
  format "RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% of %d cells" [expr {100.0 * [dict get $count R] / $total}] \
    [expr {100.0 * [dict get $count L] / $total}] [expr {100.0 * [dict get $count SL] / $total}] $total
}

set start_setup [sta::worst_slack_cmd max]
set start_hold [sta::worst_slack_cmd min]
utl::info FLW 950 "before: [vt_mix $block], setup [format %.1f [sta::time_sta_ui $start_setup]] ps, hold [format %.1f [sta::time_sta_ui $start_hold]] ps"

# candidates
# Clock tree cells keep their Vt so that skew and hold stay as built.
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(.+_ASAP7_75t_)(L|SL)$} $master -> stem vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    continue
  }
  set rvt [$db findMaster ${stem}R]
  if { $rvt eq "NULL" } {
    continue
  }
  set slack ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    if { [llength [get_property $pin clocks]] } {
      set slack ""
      break
    }
    set pin_slack [get_property $pin slack_max]
    if { $pin_slack ne "INF" && ($slack eq "" || $pin_slack < $slack) } {
      set slack $pin_slack
    }
  }
  if { $slack ne "" } {
    lappend candidates [list $slack $inst $rvt [$inst getMaster]]
  }
}

# swaps in rounds of falling slack
# RVT masters have the same footprint, so no cell moves and no wire changes.
# Each round takes the cells above its slack floor. A round that leaves the
# worst setup or hold slack below the start, or below zero, is undone and
# ends the ECO.
set floor_setup [expr {min(0.0, $start_setup)}]
set floor_hold [expr {min(0.0, $start_hold)}]
foreach threshold {300 200 150 100 70 50} {
  set round {}
  set remaining {}
  foreach candidate $candidates {
    if { [lindex $candidate 0] > $threshold } {
      lappend round $candidate
    } else {
      lappend remaining $candidate
    }
  }
  foreach candidate $round {
    [lindex $candidate 1] swapMaster [lindex $candidate 2]
  }
  refresh_parasitics
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  if { $setup < $floor_setup || $hold < $floor_hold } {
    foreach candidate $round {
      [lindex $candidate 1] swapMaster [lindex $candidate 3]
    }
    refresh_parasitics
    utl::info FLW 951 "round above $threshold ps undone: setup [format %.1f [sta::time_sta_ui $setup]] ps, hold [format %.1f [sta::time_sta_ui $hold]] ps"
    break
  }
  utl::info FLW 952 "round above $threshold ps: [llength $round] cells to RVT, setup [format %.1f [sta::time_sta_ui $setup]] ps"
  set candidates $remaining
}

utl::info FLW 953 "after: [vt_mix $block], setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
write_db $::env(RESULTS_DIR)/7_eco.odb
write_verilog $::env(RESULTS_DIR)/7_eco.v -remove_cells [find_physical_only_masters]
