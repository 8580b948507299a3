# hold slack at FF of every endpoint of one database, on the estimate or
# extraction named by SLACK_PARASITICS (placement, global_route or spef)
source $::env(FLOW_VARS)
cd $::env(FLOW_HOME)
set ::env(RESULTS_DIR) [file dirname $::env(SLACK_DB)]
source $::env(FLOW_HOME)/scripts/load.tcl
load_design [file tail $::env(SLACK_DB)] [file rootname [file tail $::env(SLACK_DB)]].sdc

# The stage's own constraints are the flow's, with the port references
# resolved after the tree and scan_en left free, so the shift hops are
# timed too.
set_propagated_clock [all_clocks]

switch $::env(SLACK_PARASITICS) {
  placement {
    # clock wires as the clock tree stage estimates them
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route {
    # Routed again from the saved database, since the guides file alone
    # gives no parasitics. pin_access is left out, which moved the worst
    # slack by 0.1 ps on the layout of commit 117ca6a.
    source $::env(FASTROUTE_TCL)
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
  }
  spef {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(SLACK_SPEF)
    }
  }
  default {
    utl::error FLW 955 "unknown parasitics $::env(SLACK_PARASITICS)"
  }
}
utl::info FLW 956 "worst hold at FF [format %.2f [worst_slack -min -corner fast]] ps"
report_checks -path_delay min -corner fast -format end -group_path_count 300000 \
  -endpoint_path_count 1 > $::env(SLACK_OUT)
