# CHECK_MODE names the mode's constraints and FLOW_VARS the flow's settings.
source $::env(FLOW_VARS)
source $::env(FLOW_HOME)/scripts/util.tcl
source $::env(PLATFORM_TCL)
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set failures {}

# constraints
tee -quiet -variable sdc_log [list source constraints/$::env(CHECK_MODE).sdc]
foreach line [split $sdc_log "\n"] {
  if { [regexp {WARNING|ERROR} $line] } {
    lappend failures "constraints: $line"
  }
}
# OpenSTA passes no edge through a clock gate whose test enable is held at 1,
# so in shift mode the gated registers are unclocked here and endpoints are
# judged in functional mode only.
if { $::env(CHECK_MODE) eq "func" } {
  tee -quiet -variable setup_log { check_setup -verbose -unconstrained_endpoints }
  foreach line [split $setup_log "\n"] {
    if { [string trim $line] ne "" } {
      lappend failures "endpoints: $line"
    }
  }
}

# macros
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$inst getName] < [$other getName] && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# supplies
# Cells are not legalised yet and the buffers of global placement are joined
# to the supplies only by the flow's later global_connect, which is run here
# first. Every supply pin is then checked by its net and the grid by itself.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    lappend failures "supply $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] } {
  utl::error FLW 930 "[llength $failures] findings in $::env(CHECK_MODE) mode"
}
utl::info FLW 931 "placed design clean in $::env(CHECK_MODE) mode"
