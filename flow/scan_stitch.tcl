set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set ring_chains $::env(SCAN_RING_CHAINS)

# Follow a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_port { net } {
  global clock_port_of
  set start $net
  while { ![info exists clock_port_of($net)] } {
    set bterms [$net getBTerms]
    if { [llength $bterms] } {
      set clock_port_of($net) [[lindex $bterms 0] getName]
      break
    }
    set next ""
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match ICG* $master] } {
        set next [[$inst findITerm CLK] getNet]
      } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
        set next [[$inst findITerm A] getNet]
      }
    }
    if { $next eq "" || $next eq "NULL" } {
      set clock_port_of($net) ""
      break
    }
    set net $next
  }
  set clock_port_of($start) $clock_port_of($net)
  return $clock_port_of($net)
}

proc center { inst } {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# registers by domain
# A synchroniser's second stage is taken with its first stage, right after
# it, so that the first stage's output feeds only the second stage.
set domains [dict create core_clk {} ring_clk {}]
set partner {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set name [$inst getName]
    if { [regsub {stage1([^a-zA-Z0-9_]|$)} $name {stage2\1} second] } {
      set second_inst [$block findInst $second]
      if { $second_inst ne "NULL" } {
        dict set partner $name $second_inst
      }
    }
  }
}
set paired {}
dict for {name second} $partner {
  dict set paired [$second getName] 1
}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [dict exists $paired [$inst getName]]
       || [string match spare_* [$inst getName]] } {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if { ![dict exists $domains $port] } {
    utl::error FLW 910 "register [$inst getName] is clocked from '$port', not from core_clk or ring_clk"
  }
  set units [dict get $domains $port]
  if { [dict exists $partner [$inst getName]] } {
    lappend units [list $inst [dict get $partner [$inst getName]]]
  } else {
    lappend units [list $inst]
  }
  dict set domains $port $units
}

# order by location
# Registers are walked in horizontal bands of 5.4 um, west to east and back,
# and the walk is cut into chains of equal length.
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]
set chain_ranges [dict create core_clk [list 0 [expr {$chains - $ring_chains}]] ring_clk [list [expr {$chains - $ring_chains}] $ring_chains]]
set chain_of {}
dict for {domain units} $domains {
  set keyed {}
  foreach unit $units {
    lassign [center [lindex $unit 0]] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set walk {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend walk {*}[lindex $item 2]
  }
  lassign [dict get $chain_ranges $domain] first count
  set total [llength $walk]
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set end [expr {($k + 1) * $total / $count}]
    if { $k < $count - 1 && [string match *stage1* [[lindex $walk [expr {$end - 1}]] getName]] } {
      incr end
    }
    dict set chain_of [expr {$first + $k}] [lrange $walk $start [expr {$end - 1}]]
    set start $end
  }
}

# port buffers
# The flow buffers its ports before global placement, while scan_in is still
# unread and scan_out still tied low, so neither gets a buffer there. A
# chain end without one would meet a register at the port, which the
# specification's port rule forbids: each gets a BUFx4 beside its pin, and
# the detailed placer legalises it.
proc scan_port_buffer { block bterm net } {
  set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set core [$block getCoreArea]
  set name [string trimright [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
  # The port's net carries the port's name, which the netlist writer needs
  # to join an input port to its load. The net that the port leaves keeps
  # its loads or tie cell under a new name, or goes if it is left empty.
  set old_net [$bterm getNet]
  $bterm disconnect
  if { $old_net ne "NULL" && [$old_net getName] eq [$bterm getName] } {
    if { [llength [$old_net getITerms]] || [llength [$old_net getBTerms]] } {
      $old_net rename ${name}_inner
    } else {
      odb::dbNet_destroy $old_net
    }
  }
  set port_net [$block findNet [$bterm getName]]
  if { $port_net ne "NULL" } {
    utl::error FLW 914 "a net named [$bterm getName] is in use apart from its port"
  }
  set port_net [odb::dbNet_create $block [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer ${name}_buffer]
  $bterm connect $port_net
  if { [$bterm getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  set box [$bterm getBBox]
  set width [$port_buffer getWidth]
  set height [$port_buffer getHeight]
  set x [expr {max([$core xMin], min([$core xMax] - $width, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - $height, [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 913 "[$bterm getName] buffered by ${name}_buffer"
  return $buffer
}

# stitching
# An inserted port buffer on scan_in or scan_out is kept: the chain joins its
# far side, and a port without one gets one. The tie cell that held scan_out
# low is removed.
foreach k [lsort -integer [dict keys $chain_of]] {
  set registers [dict get $chain_of $k]
  if { ![llength $registers] } {
    utl::error FLW 911 "scan chain $k is empty"
  }

  set input [$block findBTerm "scan_in\[$k\]"]
  set input_net [$input getNet]
  if { $input_net eq "NULL" } {
    set input_net [odb::dbNet_create $block "scan_in\[$k\]"]
    $input connect $input_net
  }
  set buffered 0
  foreach iterm [$input_net getITerms] {
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set input_net [[[$iterm getInst] findITerm Y] getNet]
      set buffered 1
    }
  }
  if { !$buffered } {
    set input_net [odb::dbNet_create $block "scan_in_${k}_chain"]
    scan_port_buffer $block $input $input_net
  }
  set previous $input_net
  foreach inst $registers {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set output [$block findBTerm "scan_out\[$k\]"]
  set tie_net [$output getNet]
  set sink $output
  foreach iterm [$tie_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] && [string match BUF* [$master getName]] } {
      set sink [[$iterm getInst] findITerm A]
      set tie_net [$sink getNet]
    }
  }
  $sink disconnect
  if { $sink eq $output } {
    $output connect $tie_net
    scan_port_buffer $block $output $previous
  } else {
    $sink connect $previous
  }
  foreach iterm [$tie_net getITerms] {
    if { [string match TIELO* [[[$iterm getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1 } {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if { [llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0 } {
    odb::dbNet_destroy $tie_net
  }
  utl::info FLW 912 "scan chain $k: [llength $registers] registers"
}
