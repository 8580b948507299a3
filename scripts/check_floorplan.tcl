# CHECK_ODB names the database and FLOW_VARS the flow's settings (make flow-vars).
source $::env(FLOW_VARS)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set findings {}

proc finding { message } {
  global findings
  lappend findings $message
}

proc um { value } {
  global dbu
  expr {$value / double($dbu)}
}

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if { $aspect < 1.5 || $aspect > 1.7 } {
  finding "core is [format %.1f $core_width] x [format %.1f $core_height] um, aspect [format %.2f $aspect], not about 1.6"
}

# utilisation
# Counted as at the start of the floorplan: synthesised standard cells and
# macros over the core. Placed cells are reported beside it.
set macros {}
set macro_area 0
set placed_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif { ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    set placed_area [expr {$placed_area + $area}]
  }
}
set synth_area 0
set stat [open $::env(REPORTS_DIR)/synth_stat.txt]
foreach line [split [read $stat] "\n"] {
  if { [regexp {^\s+([0-9]+)\s+([0-9.Ee+]+)\s+(\S+_ASAP7_75t_\S+)\s*$} $line -> count area cell] } {
    set synth_area [expr {$synth_area + $area}]
  }
}
close $stat
set core_area [expr {$core_width * $core_height}]
set utilisation [expr {100 * ($synth_area + $macro_area) / $core_area}]
set placed_utilisation [expr {100 * ($placed_area + $macro_area) / $core_area}]
puts [format "utilisation %.1f%% at synthesis, %.1f%% placed (cells %.0f and %.0f um2, macros %.0f um2)" \
  $utilisation $placed_utilisation $synth_area $placed_area $macro_area]
if { $utilisation < 50 || $utilisation > 56 } {
  finding [format "starting utilisation %.1f%% is not about 53%%" $utilisation]
}

# rows
foreach row [$block getRows] {
  set width [um [[$row getBBox] dx]]
  if { $width < $::env(ROW_MIN_WIDTH) } {
    finding "row [$row getName] is [format %.2f $width] um wide"
  }
}

# macros
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set captures {}
set tables {}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    finding "macro [$inst getName] leaves the core"
  }
  switch [[$inst getMaster] getName] {
    fakeram7_2048x39 { lappend captures $inst }
    fakeregfile_128x64 { lappend tables $inst }
    default { finding "macro [$inst getName] is of no planned kind" }
  }
}
if { [llength $captures] != 2 } {
  finding "[llength $captures] capture memories, not 2"
}
proc pin_side { inst } {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      set pin [$iterm getBBox]
      if { [$pin yMin] == [$box yMin] } { return south }
      if { [$pin yMax] == [$box yMax] } { return north }
      if { [$pin xMin] == [$box xMin] } { return west }
      return east
    }
  }
}

foreach inst $captures {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [string match *u_capture_lb* $name] } {
    set facing south
    set flush [expr {[$box yMax] == [$core yMax]}]
  } else {
    set facing north
    set flush [expr {[$box yMin] == [$core yMin]}]
  }
  if { [pin_side $inst] ne $facing } {
    finding "$name ([$inst getOrient]) has its pins on the [pin_side $inst] edge, not facing $facing into the band"
  }
  if { [$box getDX] < [$box getDY] } {
    finding "$name stands upright along the west edge"
  }
  if { !$flush || [$box xMin] != [$core xMin] } {
    finding "$name is not flush with the west core edge and its long edge"
  }
}
set tables [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tables]
set previous ""
foreach inst $tables {
  set box [$inst getBBox]
  if { [pin_side $inst] ne "west" } {
    finding "[$inst getName] ([$inst getOrient]) has its pins on the [pin_side $inst] edge, not the west"
  }
  if { $previous ne "" } {
    set previous_box [$previous getBBox]
    if { [$box yMin] != [$previous_box yMin] || [$box xMin] <= [$previous_box xMax] } {
      finding "[$inst getName] is not east of [$previous getName] in the same row"
    }
  }
  set channel_found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if { [$blockage isSoft] && [$area xMax] >= [$box xMin] - $halo_x && [$area xMin] <= [$box xMin] - 6 * $dbu
      && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] } {
      set channel_found 1
    }
  }
  if { !$channel_found } {
    finding "[$inst getName] has no soft blockage over the 6 um in front of its pins"
  }
  set previous $inst
}

# keep-outs
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax] } {
      finding "row [$row getName] enters the halo of [$inst getName]"
    }
  }
}

# pins
proc bus_bits { name } {
  global block
  set bits {}
  foreach bterm [$block getBTerms] {
    if { [regexp "^${name}(\\\[(\[0-9\]+)\\\])?\$" [$bterm getName] -> - index] } {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] $bterm]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

proc pin_box { bterm } {
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  lindex $boxes 0
}

set west_groups {
  car0_tdata car0_tvalid car0_tready car1_tdata car1_tvalid car1_tready
  lb_tdata lb_tvalid lb_tready
  ring_in_valid ring_in_data ring_out_valid ring_out_data
  core_clk ring_clk core_rst_n ring_rst_n
  scan_en test_mode scan_in scan_out
}
set placed_pins {}
set last_y ""
foreach group $west_groups {
  foreach bterm [bus_bits $group] {
    set box [pin_box $bterm]
    if { [$box xMin] != [$die xMin] } {
      finding "[$bterm getName] is not on the west edge"
    }
    if { $last_y ne "" && [$box yMin] >= $last_y } {
      finding "[$bterm getName] is out of order on the west edge"
    }
    set last_y [$box yMin]
    dict set placed_pins [$bterm getName] 1
  }
}
foreach bterm [bus_bits dac_tdata] {
  if { [[pin_box $bterm] xMax] != [$die xMax] } {
    finding "[$bterm getName] is not on the east edge"
  }
  dict set placed_pins [$bterm getName] 1
}
foreach bterm [bus_bits dac_tvalid] {
  if { [[pin_box $bterm] xMax] != [$die xMax] } {
    finding "[$bterm getName] is not on the east edge"
  }
  dict set placed_pins [$bterm getName] 1
}
set north [bus_bits tbus_in]
set south [bus_bits tbus_out]
set last_x ""
foreach in $north out $south {
  set in_box [pin_box $in]
  set out_box [pin_box $out]
  if { [$in_box yMax] != [$die yMax] || [$out_box yMin] != [$die yMin] } {
    finding "[$in getName] or [$out getName] is off its edge"
  }
  if { [$in_box xMin] + [$in_box xMax] != [$out_box xMin] + [$out_box xMax] } {
    finding "[$in getName] and [$out getName] are not at the same x"
  }
  if { $last_x ne "" && [$in_box xMin] <= $last_x } {
    finding "[$in getName] is out of bit order"
  }
  set last_x [$in_box xMin]
  dict set placed_pins [$in getName] 1
  dict set placed_pins [$out getName] 1
}
foreach bterm [$block getBTerms] {
  set layer [[[pin_box $bterm] getTechLayer] getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    if { $layer ne "M9" } {
      finding "supply pin [$bterm getName] is on $layer, not M9"
    }
  } else {
    if { $layer ni {M4 M5 M6 M7} } {
      finding "signal pin [$bterm getName] is on $layer, not M4 to M7"
    }
    if { ![dict exists $placed_pins [$bterm getName]] } {
      finding "signal pin [$bterm getName] belongs to no edge group"
    }
  }
}

# chains
proc clock_port { net } {
  while { 1 } {
    if { [llength [$net getBTerms]] } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [string match ICG* $master] } {
          set next [[$inst findITerm CLK] getNet]
        } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    if { $next eq "" || $next eq "NULL" } {
      return ""
    }
    set net $next
  }
}

# loads and ports of a net, looking through buffers
proc loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if { [string match BUF* $master] } {
      lappend found {*}[loads [[[$iterm getInst] findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc ports { net } {
  set found [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      lappend found {*}[ports [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $found
}

set chains $::env(SCAN_CHAINS)
set ring_chains $::env(SCAN_RING_CHAINS)
set in_chain {}
set lengths {}
set ring_registers 0
for {set k 0} {$k < $chains} {incr k} {
  set domain [expr {$k < $chains - $ring_chains ? "core_clk" : "ring_clk"}]
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set count 0
  set last ""
  while { 1 } {
    set next ""
    if { "scan_out\[$k\]" in [ports $net] } {
      set next done
    }
    foreach load [loads $net] {
      if { [string match SDFH* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "SI" } {
        set next [$load getInst]
      }
    }
    if { $next eq "" } {
      finding "scan chain $k breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    if { $next eq "done" } {
      break
    }
    if { [dict exists $in_chain [$next getName]] } {
      finding "[$next getName] is in chains [dict get $in_chain [$next getName]] and $k"
      break
    }
    dict set in_chain [$next getName] $k
    set port [clock_port [[$next findITerm CLK] getNet]]
    if { $port ne $domain } {
      finding "scan chain $k of $domain holds [$next getName] clocked from $port"
    }
    set last $next
    set net [[$next findITerm QN] getNet]
    incr count
  }
  if { $last ne "" && [string match *stage1* [$last getName]] } {
    finding "scan chain $k ends on the synchroniser stage [$last getName]"
  }
  if { $domain eq "ring_clk" } {
    incr ring_registers $count
  }
  lappend lengths $count
}
set registers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match DFF* $master] } {
    finding "register [$inst getName] is not a scan flop"
  }
  if { [string match SDFH* $master] && [string match spare_* [$inst getName]] } {
    if { [dict exists $in_chain [$inst getName]] } {
      finding "spare register [$inst getName] is in chain [dict get $in_chain [$inst getName]]"
    }
    continue
  }
  if { [string match SDFH* $master] } {
    incr registers
    if { ![dict exists $in_chain [$inst getName]] } {
      finding "register [$inst getName] is in no chain"
    }
  }
}
puts "scan chains: $lengths"
foreach domain {core_clk ring_clk} range [list [lrange $lengths 0 end-$ring_chains] [lrange $lengths end-[expr {$ring_chains - 1}] end]] {
  set shortest [tcl::mathfunc::min {*}$range]
  set longest [tcl::mathfunc::max {*}$range]
  if { $longest - $shortest > 2 } {
    finding "$domain chains range from $shortest to $longest registers"
  }
}
if { $registers } {
  set share [expr {double($chains) * $ring_registers / $registers}]
  if { abs($share - $ring_chains) > 0.5 } {
    finding "ring_clk holds [format %.2f $share] chains' share of the registers but has $ring_chains chains"
  }
}

# through-bus
# The second stage sits at the south pins that it drives: each register
# within 10 um of the south core edge and of its pin's x.
set far 0
for { set bit 0 } { $bit < 256 } { incr bit } {
  set register [$block findInst "u_through_bus.south_stage\\\[$bit\\\]\$_DFF_P_"]
  set bterm [$block findBTerm "tbus_out\[$bit\]"]
  if { $register eq "NULL" || $bterm eq "NULL" } {
    finding "through-bus bit $bit has no second stage register or no port"
    continue
  }
  set box [$register getBBox]
  set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
  if { [um [expr {[$box yMin] - [$core yMin]}]] > 10 || [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)}]] > 10 } {
    incr far
  }
}
if { $far } {
  finding "$far through-bus second stage registers are over 10 um from their south pins"
}

# routing layers
if { $::env(MAX_ROUTING_LAYER) ne "M7" || $::env(MIN_ROUTING_LAYER) ne "M2" } {
  finding "signals are routed on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]] } {
    finding "signal net [$net getName] has special wiring"
  }
}

foreach message $findings {
  puts "FAIL $message"
}
if { [llength $findings] } {
  utl::error FLW 940 "[llength $findings] floorplan and scan findings in [file tail $::env(CHECK_ODB)]"
}
utl::info FLW 941 "floorplan and scan targets held in [file tail $::env(CHECK_ODB)]"
