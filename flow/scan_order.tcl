# scan order along the clock tree
# Sourced by cts_post.tcl once the tree is built and before hold repair. The
# stitcher orders registers by location before the tree exists, so a hop can
# join two branches that part near the root, with up to 60 ps of skew and
# little reconvergence credit. Each domain is walked again in tree order
# here: the registers of one leaf net in a row, then the nearest sibling
# leaf, so that most hops share their leaf buffer or its parent. The walk is
# cut into chains of equal length as before, and a synchroniser's second
# stage stays right after its first.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set ring_chains $::env(SCAN_RING_CHAINS)

proc scan_center { inst } {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_cell_output { inst } {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    return [[$inst findITerm GCLK] getNet]
  }
  if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        return [$iterm getNet]
      }
    }
  }
  return NULL
}

# synchroniser pairs
set partner [dict create]
set ::second_stage [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set name [$inst getName]
    if { [regsub {stage1([^a-zA-Z0-9_]|$)} $name {stage2\1} second] } {
      set second_inst [$block findInst $second]
      if { $second_inst ne "NULL" } {
        dict set partner $name $second_inst
        dict set ::second_stage $second 1
      }
    }
  }
}

# tree below each net: its own registers and its child nets
proc scan_tree { net } {
  global tree_registers tree_children tree_weight tree_sum_x tree_sum_y second_stage
  set key [$net getId]
  set tree_registers($key) {}
  set tree_children($key) {}
  set tree_weight($key) 0
  set tree_sum_x($key) 0.0
  set tree_sum_y($key) 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
      if { [dict exists $second_stage [$inst getName]] || [string match spare_* [$inst getName]] } {
        continue
      }
      lassign [scan_center $inst] x y
      lappend tree_registers($key) [list $inst $x $y]
      incr tree_weight($key)
      set tree_sum_x($key) [expr {$tree_sum_x($key) + $x}]
      set tree_sum_y($key) [expr {$tree_sum_y($key) + $y}]
      continue
    }
    set child [clock_cell_output $inst]
    if { $child eq "NULL" || $child eq $net } {
      continue
    }
    scan_tree $child
    set child_key [$child getId]
    if { $tree_weight($child_key) } {
      lappend tree_children($key) $child
      incr tree_weight($key) $tree_weight($child_key)
      set tree_sum_x($key) [expr {$tree_sum_x($key) + $tree_sum_x($child_key)}]
      set tree_sum_y($key) [expr {$tree_sum_y($key) + $tree_sum_y($child_key)}]
    }
  }
}

# depth-first walk, nearest first from where the walk stands
proc scan_walk { net x y } {
  global tree_registers tree_children tree_weight tree_sum_x tree_sum_y scan_walk_order
  set key [$net getId]
  set left $tree_registers($key)
  while { [llength $left] } {
    set best -1
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if { $best < 0 || $distance < $best } {
        set best $distance
        set pick $index
      }
      incr index
    }
    lassign [lindex $left $pick] inst x y
    lappend scan_walk_order $inst
    set left [lreplace $left $pick $pick]
  }
  set left $tree_children($key)
  while { [llength $left] } {
    set best -1
    set index 0
    foreach child $left {
      set child_key [$child getId]
      set cx [expr {$tree_sum_x($child_key) / $tree_weight($child_key)}]
      set cy [expr {$tree_sum_y($child_key) / $tree_weight($child_key)}]
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if { $best < 0 || $distance < $best } {
        set best $distance
        set pick $index
      }
      incr index
    }
    set child [lindex $left $pick]
    set left [lreplace $left $pick $pick]
    lassign [scan_walk $child $x $y] x y
  }
  return [list $x $y]
}

# chain ends as stitched
# Each end keeps its port buffer beside the pin. The repair buffers that
# placement strung between that buffer and the old end register go, since
# they lead to where the old end stood, and repair after global routing
# buffers the new end's wire again. A buffer that also drives logic stays.
proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc scan_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_head { block k } {
  set loads [scan_loads [[$block findBTerm "scan_in\[$k\]"] getNet]]
  if { [llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    utl::error FLW 944 "scan_in\[$k\] has no port buffer of its own"
  }
  set head [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  set net $head
  set strung {}
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      utl::error FLW 944 "net [$net getName] behind scan_in\[$k\] has [llength $loads] loads"
    }
    set load [lindex $loads 0]
    if { [[$load getMTerm] getName] eq "SI" } {
      return [list $head $strung]
    }
    set inst [$load getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      utl::error FLW 944 "no scan input pin found behind scan_in\[$k\]"
    }
    lappend strung $inst
    set net [[$inst findITerm Y] getNet]
  }
}

proc scan_tail { block k } {
  set driver [scan_driver [[$block findBTerm "scan_out\[$k\]"] getNet]]
  if { $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 945 "scan_out\[$k\] has no port buffer of its own"
  }
  set sink [[$driver getInst] findITerm A]
  set net [$sink getNet]
  set strung {}
  while { 1 } {
    set driver [scan_driver $net]
    if { $driver eq "" } {
      utl::error FLW 945 "net [$net getName] ahead of scan_out\[$k\] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] || [llength [scan_loads $net]] > 1 } {
      return [list $sink $strung]
    }
    if { ![string match BUF* $master] } {
      utl::error FLW 945 "no register found ahead of scan_out\[$k\]"
    }
    lappend strung $inst
    set net [[$inst findITerm A] getNet]
  }
}

# walk each domain
set chain_ranges [dict create core_clk [list 0 [expr {$chains - $ring_chains}]] ring_clk [list [expr {$chains - $ring_chains}] $ring_chains]]
set chain_of [dict create]
set placed_registers 0
dict for {domain range} $chain_ranges {
  set root [[$block findBTerm $domain] getNet]
  array unset ::tree_registers
  scan_tree $root
  set ::scan_walk_order {}
  set box [[$block findBTerm $domain] getBBox]
  scan_walk $root [$box xMin] [$box yMin]
  set walk {}
  foreach inst $::scan_walk_order {
    lappend walk $inst
    if { [dict exists $partner [$inst getName]] } {
      lappend walk [dict get $partner [$inst getName]]
    }
  }
  incr placed_registers [llength $walk]

  # cut into chains, never after a first stage
  lassign $range first count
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

set scan_registers 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
    incr scan_registers
  }
}
if { $placed_registers != $scan_registers } {
  utl::error FLW 946 "the clock trees reach $placed_registers of $scan_registers scan registers"
}

# restitch
# Ends are found before any pin moves. A net left without loads once its scan
# input has gone, where a repair buffer served only that pin, goes with its
# buffer.
set ends [dict create]
dict for {k registers} $chain_of {
  dict set ends $k [list {*}[scan_head $block $k] {*}[scan_tail $block $k]]
}
set emptied {}
set strung_buffers 0
dict for {k registers} $chain_of {
  lassign [dict get $ends $k] previous head_strung tail tail_strung
  foreach inst [concat $head_strung $tail_strung] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if { ![llength [$output getITerms]] && ![llength [$output getBTerms]] } {
      odb::dbNet_destroy $output
    }
    incr strung_buffers
  }
  foreach inst $registers {
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    $si connect $previous
    if { $old ne "NULL" && $old ne $previous } {
      lappend emptied $old
    }
    set previous [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
  utl::info FLW 947 "scan chain $k in tree order: [llength $registers] registers"
}
set removed 0
foreach net [lsort -unique $emptied] {
  if { [llength [scan_loads $net]] || [llength [$net getBTerms]] } {
    continue
  }
  set driver [scan_driver $net]
  if { $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
  incr removed
}
utl::info FLW 948 "scan order: $placed_registers registers, $strung_buffers buffers at the chain ends and $removed repair buffers behind scan inputs removed"
