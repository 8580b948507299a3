# writes the census of the hold buffers of a routed layout, by the endpoints that each one serves, with their hold timing at FF
source $::env(FLOW_VARS)
suppress_message STA 1212
foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HOLD_DB)
read_spef $::env(HOLD_SPEF)
set out $::env(HOLD_DIR)
file mkdir $out

# The flow's constraints leave scan_en free, so that one session times the
# functional and the scan shift paths that the flow repaired.
cd $::env(PROJECT_DIR)
set ::clock_tree_built 1
source constraints/flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clean { name } {
  string map {\\ {}} $name
}

proc repeater { inst } {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# unit of an instance: the top level name, or the datapath's own unit
proc unit_of { name } {
  set parts [split [clean $name] .]
  if { [lindex $parts 0] eq "u_datapath" && [llength $parts] > 2 } {
    return [regsub {\[[0-9]+\]$} [lindex $parts 1] {}]
  }
  if { [llength $parts] > 1 } {
    return [lindex $parts 0]
  }
  return top
}

# sinks past buffers and inverters, as {kind object pin}
proc sinks_of { net } {
  global sinks_memo
  if { $net eq "NULL" } {
    return {}
  }
  set key [$net getName]
  if { [info exists sinks_memo($key)] } {
    return $sinks_memo($key)
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend found [list port [$bterm getName] {}]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [repeater $inst] } {
      lappend found {*}[sinks_of [output_net $inst]]
    } else {
      lappend found [list pin [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  set sinks_memo($key) $found
  return $found
}

# source before buffers and inverters, as {kind object pin}
proc source_of { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port [$bterm getName] {}]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [repeater $inst] } {
      return [source_of [[$inst findITerm A] getNet]]
    }
    return [list pin [$inst getName] [[$iterm getMTerm] getName]]
  }
  return [list none {} {}]
}

proc register { master } {
  regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master
}

# class and unit of one sink: memory pins by pin group and macro, register
# pins by role and unit, output ports by bus
proc sink_class { sink } {
  global block
  lassign $sink kind name pin
  if { $kind eq "port" } {
    return [list "output port" [regsub {\[[0-9]+\]$} $name {}]]
  }
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set parts [split [clean $name] .]
    set macro [lindex $parts [expr {[lindex $parts 0] eq "u_datapath" ? 1 : 0}]]
    return [list "memory [regsub {\[[0-9]+\]$} $pin {}]" $macro]
  }
  set master_name [$master getName]
  if { [register $master_name] } {
    switch $pin {
      D { return [list "register D" [unit_of $name]] }
      SI { return [list "scan input" [unit_of $name]] }
      SE { return [list "scan enable" [unit_of $name]] }
      default { return [list "register $pin" [unit_of $name]] }
    }
  }
  if { [string match ICG* $master_name] } {
    return [list "clock gate $pin" [unit_of $name]]
  }
  return [list logic [unit_of $name]]
}

# endpoints behind a gate, as sinks
proc endpoints_behind { name pin } {
  set found {}
  foreach end [sta::find_fanout_pins [get_pins "$name/$pin"] 1 1 0 0 0 0] {
    if { [$end is_top_level_port] } {
      lappend found [list port [get_full_name $end] {}]
    } else {
      set inst [sta::sta_to_db_inst [$end instance]]
      lappend found [list pin [$inst getName] [lindex [split [get_full_name $end] /] end]]
    }
  }
  return $found
}

proc group_of { classes units } {
  set classes [lsort -unique $classes]
  set units [lsort -unique $units]
  if { [llength $units] > 3 } {
    set units "[llength $units] units"
  }
  return "[join $classes { + }], [join $units { }]"
}

# coarse group: the kind of endpoint, split by where the path starts
proc kind_of { classes units source_kind } {
  set plain [lsort -unique [lmap class $classes { regsub { through logic$} $class {} }]]
  set memories [lsearch -all -inline -glob $plain memory*]
  if { [llength $memories] } {
    set macros [lsort -unique [lmap unit $units { regsub {\[[0-9]+\]$} $unit {} }]]
    set macros [lsearch -all -inline -glob $macros u_*]
    set pins [lmap memory $memories { lindex $memory 1 }]
    return "memory [join [lsearch -all -inline -regexp $macros {^u_(table|capture_lb|capture_pd)$}] { }] [join $pins { }]"
  }
  if { [lsearch -glob $plain "*scan enable*"] >= 0 || [lsearch $plain "clock gate SE"] >= 0 } {
    return "scan enable"
  }
  if { [lsearch -glob $plain "output port*"] >= 0 } {
    return "output port"
  }
  if { [lsearch $plain "clock gate ENA"] >= 0 } {
    return "clock gate enable"
  }
  set from [expr {$source_kind eq "port" ? "from input port" : "from register"}]
  if { $plain eq {{scan input}} } {
    return "scan input $from"
  }
  if { $plain eq {{register D}} } {
    return "register D $from"
  }
  return "register D and scan input $from"
}

# stage of each buffer: those in the clock tree stage's database came from
# its repair, the others from the repair after global routing
set tree_stage [dict create]
if { [info exists ::env(HOLD_TREE_NAMES)] } {
  set channel [open $::env(HOLD_TREE_NAMES)]
  foreach name [split [read -nonewline $channel] "\n"] {
    dict set tree_stage $name 1
  }
  close $channel
}

# census
set buffers {}
foreach inst [$block getInsts] {
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    lappend buffers $inst
  }
}
utl::info FLW 960 "[llength $buffers] instances named hold<N>"

set buffer_table [open $out/buffers.tsv w]
puts $buffer_table "buffer\tstage\tmaster\tx\ty\tsource\tsource_pin\tgroup\tsinks"
set group_buffers [dict create]
set group_stage [dict create]
set group_endpoints [dict create]
set group_from_port [dict create]
set group_from_register [dict create]
set kind_buffers [dict create]
set kind_stage [dict create]
set kind_endpoints [dict create]
set endpoint_group [dict create]
set endpoint_buffers [dict create]
foreach inst $buffers {
  set name [$inst getName]
  set stage [expr {[dict exists $tree_stage $name] ? "cts" : "grt"}]
  lassign [$inst getLocation] x y
  set sinks [lsort -unique [sinks_of [output_net $inst]]]
  set source [source_of [[$inst findITerm A] getNet]]
  lassign $source source_kind source_name source_pin
  set classes {}
  set units {}
  set endpoints {}
  set behind {}
  foreach sink $sinks {
    lassign [sink_class $sink] class unit
    if { $class eq "logic" } {
      lassign $sink kind sink_name pin
      lappend behind {*}[endpoints_behind $sink_name $pin]
      continue
    }
    lappend classes $class
    lappend units $unit
    lassign $sink kind sink_name pin
    lappend endpoints [expr {$kind eq "port" ? $sink_name : "$sink_name/$pin"}]
  }
  foreach sink [lsort -unique $behind] {
    lassign [sink_class $sink] class unit
    lappend classes "$class through logic"
    lappend units $unit
    lassign $sink kind sink_name pin
    lappend endpoints [expr {$kind eq "port" ? $sink_name : "$sink_name/$pin"}]
  }
  set group [group_of $classes $units]
  foreach endpoint $endpoints {
    dict set group_endpoints $group $endpoint 1
    dict set endpoint_group $endpoint $group
    dict lappend endpoint_buffers $endpoint $name
  }
  dict incr group_buffers $group
  set kind [kind_of $classes $units $source_kind]
  dict incr kind_buffers $kind
  dict incr kind_stage "$kind $stage"
  foreach endpoint $endpoints {
    dict set kind_endpoints $kind $endpoint 1
  }
  dict incr group_stage "$group $stage"
  if { $source_kind eq "port" } {
    dict incr group_from_port $group
  }
  set source_master [expr {$source_kind eq "pin" ? [[[$block findInst $source_name] getMaster] getName] : ""}]
  if { [register $source_master] } {
    dict incr group_from_register $group
  }
  puts $buffer_table [join [list $name $stage [[$inst getMaster] getName] \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
    "$source_kind [clean $source_name]" "$source_pin $source_master" $group [llength $sinks]] \t]
}
close $buffer_table

# area, from the Liberty and from the placed footprints
set liberty_area [dict create]
set hold_liberty 0.0
set hold_placed 0.0
set cell_liberty 0.0
set cell_placed 0.0
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name] } {
    continue
  }
  if { ![dict exists $liberty_area $master_name] } {
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    dict set liberty_area $master_name [expr {$cell eq "" ? 0.0 : [get_property $cell area]}]
  }
  set placed [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_liberty [expr {$cell_liberty + [dict get $liberty_area $master_name]}]
  set cell_placed [expr {$cell_placed + $placed}]
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    dict incr masters $master_name
    set hold_liberty [expr {$hold_liberty + [dict get $liberty_area $master_name]}]
    set hold_placed [expr {$hold_placed + $placed}]
  }
}

# worst hold path of every endpoint
# The delay that the hold buffers add to a path is the arrival after each of
# them less the arrival at the pin that drives it, so it includes the wire
# into the buffer. Without the buffers the slack would be lower by about that.
proc earliest { pin } {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] min]
  if { $path eq "NULL" || $path eq "" } {
    return ""
  }
  return [$path arrival]
}

proc ps { seconds } {
  format %.2f [expr {$seconds * 1e12}]
}

set endpoint_table [open $out/endpoints.tsv w]
puts $endpoint_table "endpoint\tgroup\tbuffers\tslack\tlaunch_clock\tcapture_clock\tcapture_minus_launch\tdata_delay\tadded_by_buffers\tlibrary_hold\tstartpoint"
set count 0
set endpoint_slack [dict create]
dict for {endpoint group} $endpoint_group {
  if { [string first / $endpoint] < 0 } {
    set target [get_ports [clean $endpoint]]
  } else {
    set target [sta::find_pin [clean $endpoint]]
    if { $target eq "NULL" || $target eq "" } {
      set target [get_pins $endpoint]
    }
  }
  set ends [find_timing_paths -to $target -path_delay min -group_path_count 1 -endpoint_path_count 1]
  set buffer_count [llength [lsort -unique [dict get $endpoint_buffers $endpoint]]]
  if { [llength $ends] == 0 } {
    puts $endpoint_table [join [list [clean $endpoint] $group $buffer_count none] \t]
    continue
  }
  set end [lindex $ends 0]
  set path [$end path]
  set pins [lreverse [$path pins]]
  set start_path [$path start_path]
  set start [$start_path pin]
  set launch [$start_path arrival]
  set start_index [lsearch -exact $pins $start]
  if { $start_index > 0 && ![$start is_top_level_port] } {
    set launch [earliest [lindex $pins [expr {$start_index - 1}]]]
  }
  set capture [$end target_clk_delay]
  set added 0.0
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    if { [regexp {^hold[0-9]+$} [get_full_name [$pin instance]]] && [get_property $pin direction] eq "output" } {
      set before [earliest [lindex $pins [expr {$index - 2}]]]
      set after [earliest $pin]
      if { $before ne "" && $after ne "" } {
        set added [expr {$added + $after - $before}]
      }
    }
  }
  set data [expr {[$end data_arrival_time] - $launch}]
  puts $endpoint_table [join [list [clean $endpoint] $group $buffer_count [ps [$end slack]] [ps $launch] [ps $capture] \
    [ps [expr {$capture - $launch}]] [ps $data] [ps $added] [ps [$end margin]] [get_full_name $start]] \t]
  dict set endpoint_slack $endpoint [list $buffer_count [$end slack]]
  incr count
}
close $endpoint_table

# representative paths: the endpoint behind the most hold buffers in each of
# the three largest groups
set report [open $out/paths.rpt w]
close $report
set largest [lrange [lsort -stride 2 -index 1 -integer -decreasing $group_buffers] 0 5]
foreach {group buffer_count} $largest {
  set best ""
  foreach endpoint [dict keys [dict get $group_endpoints $group]] {
    if { ![dict exists $endpoint_slack $endpoint] } {
      continue
    }
    set number [lindex [dict get $endpoint_slack $endpoint] 0]
    if { $best eq "" || $number > $most } {
      set best $endpoint
      set most $number
    }
  }
  if { $best eq "" || [string first / $best] < 0 } {
    continue
  }
  set report [open $out/paths.rpt a]
  puts $report "group: $group ($buffer_count buffers), endpoint behind $most of them"
  close $report
  sta::redirect_file_append_begin $out/paths.rpt
  report_checks -path_delay min -to [get_pins $best] -format full_clock_expanded -fields {fanout cap slew} -digits 2
  sta::redirect_file_end
}

# summary
set summary [open $out/summary.txt w]
puts $summary "hold buffers: [llength $buffers] ([join [lmap {master number} $masters { list $master $number }] {, }])"
puts $summary [format "area: %.3f um2 by the Liberty of %.3f um2 of standard cells (%.2f%%), %.3f um2 placed of %.3f um2 (%.2f%%)" \
  $hold_liberty $cell_liberty [expr {100 * $hold_liberty / $cell_liberty}] \
  $hold_placed $cell_placed [expr {100 * $hold_placed / $cell_placed}]]
puts $summary "endpoints timed: $count"
puts $summary ""
puts $summary [format "%-60s %8s %6s %6s %10s" kind buffers cts grt endpoints]
foreach kind [lsort [dict keys $kind_buffers]] {
  set cts [expr {[dict exists $kind_stage "$kind cts"] ? [dict get $kind_stage "$kind cts"] : 0}]
  set grt [expr {[dict exists $kind_stage "$kind grt"] ? [dict get $kind_stage "$kind grt"] : 0}]
  puts $summary [format "%-60s %8d %6d %6d %10d" $kind [dict get $kind_buffers $kind] $cts $grt \
    [dict size [dict get $kind_endpoints $kind]]]
}
puts $summary ""
puts $summary [format "%-60s %8s %6s %6s %10s %10s %13s" group buffers cts grt endpoints from_port from_register]
foreach group [lsort [dict keys $group_buffers]] {
  set cts [expr {[dict exists $group_stage "$group cts"] ? [dict get $group_stage "$group cts"] : 0}]
  set grt [expr {[dict exists $group_stage "$group grt"] ? [dict get $group_stage "$group grt"] : 0}]
  set from_port [expr {[dict exists $group_from_port $group] ? [dict get $group_from_port $group] : 0}]
  set from_register [expr {[dict exists $group_from_register $group] ? [dict get $group_from_register $group] : 0}]
  puts $summary [format "%-60s %8d %6d %6d %10d %10d %13d" $group [dict get $group_buffers $group] $cts $grt \
    [dict size [dict get $group_endpoints $group]] $from_port $from_register]
}

# power of the hold buffers in the sign-off power table, if given
if { [info exists ::env(HOLD_POWER_TABLE)] } {
  set channel [open $::env(HOLD_POWER_TABLE)]
  gets $channel
  set total [dict create internal 0.0 switching 0.0 leakage 0.0 sum 0.0]
  set held [dict create internal 0.0 switching 0.0 leakage 0.0 sum 0.0]
  while { [gets $channel line] >= 0 } {
    lassign [split $line \t] instance cell internal switching leakage sum
    foreach key {internal switching leakage sum} value [list $internal $switching $leakage $sum] {
      dict set total $key [expr {[dict get $total $key] + $value}]
      if { [regexp {^hold[0-9]+$} $instance] } {
        dict set held $key [expr {[dict get $held $key] + $value}]
      }
    }
  }
  close $channel
  puts $summary ""
  foreach key {internal switching leakage sum} {
    puts $summary [format "power %-9s hold buffers %.4f mW of %.4f mW (%.2f%%)" $key \
      [expr {1e3 * [dict get $held $key]}] [expr {1e3 * [dict get $total $key]}] \
      [expr {100 * [dict get $held $key] / [dict get $total $key]}]]
  }
}
close $summary
utl::info FLW 961 "census written to $out"
