read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare_cluster { name } {
  regexp {^(spare_[bc][0-9]+)_} $name -> cluster
  return $cluster
}

# the clock port behind a net, through the tree's buffers and inverters
proc clock_root { net } {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]] } {
      return none
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return none
}

set spares [lmap inst [$block getInsts] {
  expr {[string match spare_* [$inst getName]] ? $inst : [continue]}
}]

# plan: the insertion database's spare cells, as name, master, place
if { $::env(SPARE_STEP) eq "plan" } {
  set file [open $::env(SPARE_PLAN) w]
  foreach inst $spares {
    lassign [$inst getLocation] x y
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] "\t"]
  }
  close $file
  utl::info FLW 974 "[llength $spares] spare cells in the plan"
  exit
}

set problems {}
set plan [dict create]
set file [open $::env(SPARE_PLAN)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line "\t"] name master x y orient
  dict set plan $name [list $master $x $y $orient]
}
close $file

# every planned cell, where the plan put it
dict for {name entry} $plan {
  lassign $entry master x y orient
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    lappend problems "$name is missing"
    continue
  }
  if { [[$inst getMaster] getName] ne $master } {
    lappend problems "$name is [[$inst getMaster] getName], planned as $master"
  }
  if { [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient } {
    lappend problems "$name lies at ([join [$inst getLocation] {, }]) [$inst getOrient], planned at ($x, $y) $orient"
  }
  if { ![$inst isFixed] } {
    lappend problems "$name is not fixed ([$inst getPlacementStatus])"
  }
}
foreach inst $spares {
  if { ![dict exists $plan [$inst getName]] } {
    lappend problems "[$inst getName] is not in the plan"
  }
}

# spares that a metal revision has taken, by gate
set used [dict create]
if { [info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne "" } {
  set file [open $::env(SPARE_USED)]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line "\t"] name gate
    dict set used $name $gate
  }
  close $file
}
dict for {name gate} $used {
  if { ![dict exists $plan $name] } {
    lappend problems "$name, used by $gate, is not in the plan"
  }
}

# ties, open outputs and clocks
# A used spare may read and drive any net, and must drive one.
set map {}
set domains [dict create core_clk 0 ring_clk 0]
foreach inst $spares {
  set name [$inst getName]
  set cluster [spare_cluster $name]
  set master [[$inst getMaster] getName]
  set clock -
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      set supply [dict get {POWER VDD GROUND VSS} [$mterm getSigType]]
      if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply } {
        lappend problems "$name/[$mterm getName] is not on $supply"
      }
      continue
    }
    if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if { $pin eq "CLK" } {
      set clock [expr {$net eq "NULL" ? "none" : [clock_root $net]}]
      if { ![dict exists $domains $clock] } {
        lappend problems "$name/CLK is clocked from $clock"
      } else {
        dict incr domains $clock
      }
    } elseif { [dict exists $used $name] } {
      if { [$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] < 2) } {
        lappend problems "$name/$pin, used by [dict get $used $name], drives nothing"
      }
    } elseif { [$iterm isInputSignal] } {
      set driver ""
      if { $net ne "NULL" } {
        foreach other [$net getITerms] {
          if { [$other isOutputSignal] } {
            set driver [$other getInst]
          }
        }
      }
      if { $driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]
           || [spare_cluster [$driver getName]] ne $cluster || [llength [$net getBTerms]] } {
        lappend problems "$name/$pin is not on a tie cell of $cluster"
      }
    } elseif { $net ne "NULL" } {
      foreach other [$net getITerms] {
        set load [$other getInst]
        if { $load ne $inst && ![string match spare_* [$load getName]] } {
          lappend problems "$name/$pin drives [$load getName]"
        } elseif { $load ne $inst && [spare_cluster [$load getName]] ne $cluster } {
          lappend problems "$name/$pin drives [$load getName] of another cluster"
        } elseif { $load ne $inst && ![string match TIELO* $master] } {
          lappend problems "$name/$pin drives [$load getName]"
        }
      }
      if { [llength [$net getBTerms]] } {
        lappend problems "$name/$pin drives a port"
      }
    }
  }
  set box [$inst getBBox]
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt
  lappend map [list $name $master [dict get {L LVT R RVT SL SLVT} $vt] \
    [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]] \
    $cluster $clock]
  if { [dict size $used] } {
    lset map end end+1 [expr {[dict exists $used $name] ? [dict get $used $name] : "-"}]
  }
}

# reach
# Every register of the design must lie within SPARE_DISTANCE (Manhattan,
# from its centre) of a cluster's centre.
set centres [dict create]
foreach inst $spares {
  set box [$inst getBBox]
  dict lappend centres [spare_cluster [$inst getName]] \
    [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set cluster_points {}
dict for {cluster points} $centres {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  lappend cluster_points [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set distances {}
set control_distances {}
set farthest ""
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest inf
  foreach point $cluster_points {
    set d [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if { $d < $nearest } {
      set nearest $d
    }
  }
  lappend distances $nearest
  if { [regexp {^u_(ring|event|capture_control|capture_readout|correlator)} [$inst getName]] } {
    lappend control_distances $nearest
  }
  if { $nearest > $::env(SPARE_DISTANCE) } {
    lappend problems "register [$inst getName] lies [format %.1f $nearest] um from the nearest spare cluster"
  }
}
foreach {label list} [list all $distances control $control_distances] {
  set sorted [lsort -real $list]
  set count [llength $sorted]
  if { !$count } {
    lappend problems "no $label registers found"
    continue
  }
  utl::info FLW 979 [format "%s registers: %d, distance to the nearest cluster median %.1f um, 99%% %.1f um, worst %.1f um, limit %s um" \
    $label $count [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {$count * 99 / 100}]] [lindex $sorted end] $::env(SPARE_DISTANCE)]
}

# map
set file [open $::env(SPARE_MAP) w]
puts $file "instance,master,vt,x_um,y_um,cluster,clock[expr {[dict size $used] ? ",used_by" : ""}]"
foreach row $map {
  puts $file [join $row ,]
}
close $file

set clusters [lsort -unique [lmap row $map {lindex $row 5}]]
utl::info FLW 975 "[llength $spares] spare cells in [llength $clusters] clusters, [dict size $plan] planned, [dict size $used] used; registers on core_clk [dict get $domains core_clk], on ring_clk [dict get $domains ring_clk]"
foreach problem [lrange $problems 0 19] {
  utl::warn FLW 976 $problem
}
if { [llength $problems] } {
  utl::error FLW 977 "SPARE FAIL: [llength $problems] problems, such as [lindex $problems 0]"
}
if { ![dict size $plan] } {
  utl::error FLW 977 "SPARE FAIL: the plan holds no spare cell"
}
utl::info FLW 978 "SPARE PASS: every planned spare cell in place and supplied, every unused one tied, open and clocked"
