source $::env(FLOW_VARS)
source $::env(FLOW_HOME)/scripts/util.tcl
source $::env(PLATFORM_TCL)
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# patch
set gates [dict create]
set avoided {}
set file [open $::env(ECO_PATCH)]
foreach line [split [read $file] \n] {
  regsub {#.*} $line {} line
  set line [string trim $line]
  if { $line eq "" } {
    continue
  }
  set sinks {}
  set arrow [lsearch -exact $line >]
  if { $arrow >= 0 } {
    set sinks [lrange $line [expr {$arrow + 1}] end]
    set line [lrange $line 0 [expr {$arrow - 1}]]
  }
  if { [lindex $line 0] eq "avoid" } {
    lappend avoided {*}[lrange $line 1 end]
    continue
  }
  set pins [dict create]
  foreach argument [lrange $line 2 end] {
    if { ![regexp {^([A-Z0-9]+)=(\S+)$} $argument -> pin source] } {
      utl::error FLW 940 "patch line [lindex $line 0]: cannot read $argument"
    }
    dict set pins $pin $source
  }
  dict set gates [lindex $line 0] [dict create master [lindex $line 1] pins $pins sinks $sinks]
}
close $file

proc base_iterm { reference } {
  set slash [string last / $reference]
  set name [string range $reference 0 [expr {$slash - 1}]]
  set inst [$::block findInst $name]
  # the database escapes bus brackets in register names
  if { $inst eq "NULL" } {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst eq "NULL" } {
    utl::error FLW 941 "the base has no instance for $reference"
  }
  set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
  if { $iterm eq "NULL" } {
    utl::error FLW 941 "the base has no pin $reference"
  }
  return $iterm
}

proc center { inst } {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc tie_low { net } {
  if { $net eq "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# base pins first, so that a rebuild that renamed or rewired them stops here
set base_points [dict create]
dict for {name gate} $gates {
  set points {}
  dict for {pin source} [dict get $gate pins] {
    if { [string first / $source] >= 0 } {
      set iterm [base_iterm $source]
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        utl::error FLW 942 "$name reads $source, which drives no net"
      }
      lappend points [center [$iterm getInst]]
    } elseif { $source ne "low" && ![dict exists $gates $source] } {
      utl::error FLW 942 "$name reads $source, which is no gate of the patch"
    }
  }
  foreach sink [dict get $gate sinks] {
    set iterm [base_iterm $sink]
    if { ![$iterm isInputSignal] } {
      utl::error FLW 942 "$name drives $sink, which is no input"
    }
    lappend points [center [$iterm getInst]]
  }
  dict set base_points $name $points
}

# spare cells
# A free spare has no net on its output. Each gate takes the free spare of its
# master nearest to the mean of the pins that it joins, base pins first and
# then gates already bound, in the order of the patch.
set free [dict create]
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [$inst getName] ni $avoided
       && [output_iterm $inst] ne "NULL" && [[output_iterm $inst] getNet] eq "NULL" } {
    dict lappend free [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}] $inst
  }
}

set bound [dict create]
while { [dict size $bound] < [dict size $gates] } {
  set progress 0
  dict for {name gate} $gates {
    if { [dict exists $bound $name] } {
      continue
    }
    set points [dict get $base_points $name]
    dict for {other other_gate} $gates {
      if { ![dict exists $bound $other] } {
        continue
      }
      set joined [expr {$other in [dict values [dict get $gate pins]]}]
      if { $name in [dict values [dict get $other_gate pins]] } {
        set joined 1
      }
      if { $joined } {
        lappend points [center [dict get $bound $other]]
      }
    }
    if { ![llength $points] } {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    set master [dict get $gate master]
    if { ![dict exists $free $master] || ![llength [dict get $free $master]] } {
      utl::error FLW 943 "no free spare $master for $name"
    }
    set best ""
    set best_distance 0
    foreach inst [dict get $free $master] {
      lassign [center $inst] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if { $best eq "" || $distance < $best_distance
           || ($distance == $best_distance && [$inst getName] < [$best getName]) } {
        set best $inst
        set best_distance $distance
      }
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set bound $name $best
    utl::info FLW 944 "$name: [$best getName] ($master), [format %.1f [expr {double($best_distance) / $dbu}]] um from its pins"
    set progress 1
  }
  if { !$progress } {
    utl::error FLW 943 "gates joined to no base pin: [lsearch -all -inline -not [dict keys $gates] {*}[dict keys $bound]]"
  }
}

# connections
# Every net that gains or loses a pin is routed again: the gates' own nets,
# the base nets that they read, the nets that their sinks leave and the tie
# nets that the spares leave.
set changed [dict create]
dict for {name inst} $bound {
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block rev1_$name]
  [output_iterm $inst] connect $net
  dict set changed [$net getName] $net
}
dict for {name gate} $gates {
  set inst [dict get $bound $name]
  set pins [dict get $gate pins]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set tie [$iterm getNet]
    if { ![tie_low $tie] } {
      utl::error FLW 945 "spare [$inst getName] pin $pin is not tied low"
    }
    if { ![dict exists $pins $pin] || [dict get $pins $pin] eq "low" } {
      continue
    }
    set source [dict get $pins $pin]
    if { [dict exists $gates $source] } {
      set net [$block findNet rev1_$source]
    } else {
      set net [[base_iterm $source] getNet]
    }
    # the spares' tie nets are dont_touch, and stay so for the spares left
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $net
    dict set changed [$tie getName] $tie
    dict set changed [$net getName] $net
  }
  foreach sink [dict get $gate sinks] {
    set iterm [base_iterm $sink]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [$block findNet rev1_$name]
    dict set changed [$old getName] $old
  }
}
utl::info FLW 946 "[dict size $bound] spare cells bound, [dict size $changed] nets to route"
set file [open $::env(ECO_SPARES) w]
dict for {name inst} $bound {
  puts $file [join [list [$inst getName] $name [[$inst getMaster] getName]] "\t"]
}
close $file

# routing
# Only the changed nets are routed, below the held layers. Every other
# routed net is made special for the routers, with its wires and vias copied
# as special shapes, so that neither router moves it; the copies go again
# afterwards and its own wire, held apart meanwhile, goes back unchanged.
dict for {name net} $changed {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
# The path iterator gives wires and vias but not the router's patches (RECT
# in the DEF), which the held copies need as well; the base's DEF lists them.
set patches [dict create]
set file [open $::env(ECO_BASE_DEF)]
set in_nets 0
while { [gets $file line] >= 0 } {
  if { !$in_nets } {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if { [string match "END NETS*" $line] } {
    break
  }
  if { [regexp {^\s*- (\S+)} $line -> net_name] } {
    continue
  }
  if { [regexp {(?:ROUTED|NEW) (\S+) (?:TAPER )?\( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y x1 y1 x2 y2] } {
    dict lappend patches $net_name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
}
close $file
set tech [$db getTech]

set held {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL" } {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin [$net getWire]
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        if { [$shape getTechVia] ne "NULL" } {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  if { [dict exists $patches [$net getName]] } {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }
  # the detailed router reads every net's guides, and the base's reach the
  # flow's top layer; guides are no part of the layout, so they go
  $net clearGuides
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  # the detailed router destroys the wire of every net that it does not
  # route, special or not, so the wire waits detached
  set wire [$net getWire]
  $wire detach
  lappend held [list $net $swire $wire]
}
utl::info FLW 947 "[llength $held] routed nets held as special nets"

set top_layer $::env(ECO_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
foreach layer [[$db getTech] getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[[$db getTech] findLayer $top_layer] getRoutingLevel] } {
    set_global_routing_layer_adjustment [$layer getName] 1.0
  }
}
# The base's access points stay in the database from its own routing, and the
# detailed router crashed on them when it wrote its own back
# (dbITerm::setAccessPoint); it finds every pin's access again.
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    $master clearPinAccess 0
  }
}
# keep-out areas, each an obstruction on its layer while the routers run
set keepouts {}
if { [info exists ::env(ECO_KEEPOUT)] && $::env(ECO_KEEPOUT) ne "" } {
  set dbu [$block getDbUnitsPerMicron]
  set file [open $::env(ECO_KEEPOUT)]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+([0-9.]+)\s} $line -> layer_name x1 y1 x2 y2 grow] } {
      utl::error FLW 951 "keep-out line not understood: $line"
    }
    set layer [$tech findLayer $layer_name]
    if { $layer eq "NULL" } {
      utl::error FLW 952 "keep-out layer $layer_name not in the technology"
    }
    lappend keepouts [odb::dbObstruction_create $block $layer \
      [expr {round(($x1 - $grow) * $dbu)}] [expr {round(($y1 - $grow) * $dbu)}] \
      [expr {round(($x2 + $grow) * $dbu)}] [expr {round(($y2 + $grow) * $dbu)}]]
  }
  close $file
  utl::info FLW 953 "[llength $keepouts] keep-out areas from $::env(ECO_KEEPOUT)"
}

global_route -verbose
detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 -output_drc $::env(ECO_REPORT_DIR)/revision_drc.rpt
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

foreach entry $held {
  lassign $entry net swire wire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  foreach iterm [$net getITerms] {
    $iterm clearSpecial
  }
  $wire attach $net
}

# held layers
# The layers above the top routing layer must carry exactly the base's shapes.
set routed_layers {}
dict for {name net} $changed {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    utl::error FLW 948 "$name was not routed"
  }
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          dict set routed_layers [$layer getName] 1
        }
      } else {
        dict set routed_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
utl::info FLW 949 "changed nets routed on [lsort [dict keys $routed_layers]]"

write_db $::env(ECO_DB)
write_verilog $::env(ECO_VERILOG) -remove_cells [find_physical_only_masters]
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO_DEF)
utl::info FLW 950 "revision ECO written"
