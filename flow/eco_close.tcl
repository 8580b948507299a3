source $::env(FLOW_VARS)
source $::env(FLOW_HOME)/scripts/util.tcl
source $::env(PLATFORM_TCL)
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set port_buffer [$db findMaster BUFx4_ASAP7_75t_R]

proc snapshot { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc place_near { inst x y } {
  global core
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set start [snapshot $block]
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# table write clocks
# The ring tree is two levels deep, and one of its leaf nets ran 56 um along
# the table row to all three write clock pins, which left 0.47 ns of slew at
# the table write-enable registers there. Each table's write clock and the
# ring registers nearest to it now hang on a buffer beside its pin.
set pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
    lappend pins [$inst findITerm wclk]
  }
}
set groups [dict create]
foreach pin $pins {
  dict set groups $pin [list $pin]
}
foreach pin $pins {
  foreach load [[$pin getNet] getITerms] {
    set master [[$load getInst] getMaster]
    if { [$load isOutputSignal] || [$master isBlock] || ![string match SDFH* [$master getName]] } {
      continue
    }
    lassign [$load getAvgXY] - x y
    set nearest ""
    foreach other $pins {
      if { [$other getNet] ne [$load getNet] } {
        continue
      }
      lassign [$other getAvgXY] - px py
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if { $nearest eq "" || $distance < $best } {
        set nearest $other
        set best $distance
      }
    }
    if { $nearest eq $pin && $best < 30 * $dbu && [lsearch -exact [dict get $groups $pin] $load] < 0 } {
      dict lappend groups $pin $load
    }
  }
}
set index 0
foreach pin $pins {
  set trunk [$pin getNet]
  set net [odb::dbNet_create $block eco_table_wclk_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $clock_buffer eco_table_wclk_buffer_$index]
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $net
  foreach load [dict get $groups $pin] {
    $load disconnect
    $load connect $net
  }
  lassign [$pin getAvgXY] - x y
  place_near $buffer [expr {$x - 4 * $dbu}] $y
  utl::info FLW 960 "[[$pin getInst] getName]/wclk and [expr {[llength [dict get $groups $pin]] - 1}] registers on eco_table_wclk_buffer_$index"
  incr index
}

# scan ports
# The chains are stitched after the flow buffers its ports, so some scan
# inputs reached their first register and some scan outputs shared the last
# register's functional net. Each such port gets a buffer beside its pin.
foreach bterm [$block getBTerms] {
  if { ![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if { [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      incr registers
    }
  }
  if { !$registers } {
    continue
  }
  set name [string trimright [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
  set port_net [odb::dbNet_create $block eco_${name}]
  set buffer [odb::dbInst_create $block $port_buffer eco_${name}_buffer]
  $bterm disconnect
  $bterm connect $port_net
  if { [$bterm getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  set box [$bterm getBBox]
  place_near $buffer [$box xMin] [$box yMin]
  utl::info FLW 961 "[$bterm getName] buffered by eco_${name}_buffer"
}
global_connect

# slew and hold
# Sign-off's extraction reads slightly slower than the flow's, and left a few
# pins up to 5 ps over the 320 ps limit, so the ECO repairs to 10% below it.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 5 -verbose

# legalise only what changed
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# rip up the nets of every cell that is new, resized or moved
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start $name] && [dict get $start $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
foreach pin $pins {
  dict set nets [[$pin getNet] getName] [$pin getNet]
}
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 962 "$changed cells new, resized or moved, [dict size $nets] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_RESULTS)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# results in the layout of the final stage
orfs_write_db $::env(ECO_RESULTS)/6_final.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO_RESULTS)/6_final.def
write_verilog $::env(ECO_RESULTS)/6_final.v -remove_cells [find_physical_only_masters]
