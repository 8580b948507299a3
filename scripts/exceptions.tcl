# writes the endpoints of each timing exception of one mode by register group
source $::env(FLOW_VARS)
set mode $::env(EXCEPTIONS_MODE)
set out $::env(EXCEPTIONS_OUT)
set leave_out [expr {[info exists ::env(EXCEPTIONS_LEAVE_OUT)] ? $::env(EXCEPTIONS_LEAVE_OUT) : ""}]
file mkdir $out

# design at one corner
# EXCEPTIONS_LIBS can name the sign-off run's copies of the libraries
suppress_message STA 1212
set libs [expr {[info exists ::env(EXCEPTIONS_LIBS)] ? $::env(EXCEPTIONS_LIBS) : $::env(SLOW_LIB_FILES)}]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(EXCEPTIONS_ODB)
set spef $::env(EXCEPTIONS_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# exceptions held back while the constraints are read
# Every false path is recorded and applied only after its endpoints are found,
# because the search cannot list paths that are already cut. Delay limits are
# applied before the search, as sign-off counts them.
set exceptions {}

proc sdc_site {} {
  for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      return [file tail [dict get $frame file]]:[dict get $frame line]
    }
  }
  return ?
}

foreach command {set_max_delay set_false_path} {
  rename $command held_$command
  proc $command {args} [format {
    lappend ::exceptions [list %1$s [sdc_site] $args]
  } $command]
}

set ::clock_tree_built 1
source constraints/$mode.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

foreach exception $exceptions {
  lassign $exception command site arguments
  if {$command eq "set_max_delay" && $site ne $leave_out} {
    held_set_max_delay {*}$arguments
  }
}

# register group of an endpoint
# Bit and generate indices become [*], and the cell suffix that synthesis
# adds to a register name is dropped, so one group is one register of the RTL.
proc group_of {pin} {
  set name [get_full_name $pin]
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {\$_[A-Za-z0-9_]+_/} $name / name
  if {[$pin is_top_level_port]} {
    return "port $name"
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} {
    return "memory $name"
  }
  if {[string match ICG* [$master getName]]} {
    return "clock_gate $name"
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    return "register $name"
  }
  return "cell $name"
}

proc describe {arguments} {
  set words {}
  foreach word $arguments {
    if {[regexp {_p_(Clock|Port|Pin|Instance)$} [lindex $word 0]]} {
      set names [lmap object $word { get_name $object }]
      if {[llength $names] > 4} {
        set names "[llength $names] [string tolower [lindex [regexp -inline {_p_(\w+)$} [lindex $word 0]] 1]]s"
      }
      lappend words "{[join $names { }]}"
    } else {
      lappend words $word
    }
  }
  join $words " "
}

# launching registers of an endpoint, from every path and not only the worst
proc launches {pin registers} {
  set found {}
  foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
    if {[$start is_top_level_port]} continue
    set instance [get_full_name [$start instance]]
    if {![dict exists $registers $instance]} continue
    regsub -all {\[[0-9]+\]} $instance {[*]} instance
    regsub {\$_[A-Za-z0-9_]+_$} $instance {} instance
    dict set found $instance 1
  }
  dict keys $found
}

# constant on the scan or test enable of the endpoint's cell, which
# shows whether shift loads the scan input or opens the clock gate
proc scan_enable {pin} {
  if {[$pin is_top_level_port]} {
    return -
  }
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[regexp {/SE$} [get_full_name $other]]} {
      return "SE=[sta::pin_sim_logic_value $other]"
    }
  }
  return -
}

proc path_filter {arguments} {
  set filter {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} [lindex $arguments $at]]} {
      lappend filter [lindex $arguments $at] [lindex $arguments [incr at]]
    }
  }
  return $filter
}

# endpoints of each exception
set endpoint_file [open $out/${mode}_endpoints.tsv w]
set group_file [open $out/${mode}_groups.tsv w]
set total 0
foreach exception $exceptions {
  lassign $exception command site arguments
  set ends [sta::find_timing_paths -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1 {*}[path_filter $arguments]]
  set registers {}
  set from [lindex $arguments [lsearch $arguments -from]+1]
  if {[regexp {_p_Clock$} [lindex $from 0]]} {
    foreach instance [all_registers -clock $from -cells] {
      dict set registers [get_full_name $instance] 1
    }
  }
  set found {}
  foreach end $ends {
    set pin [$end pin]
    set start [get_full_name [get_property $end startpoint]]
    regsub -all {\[[0-9]+\]} $start {[*]} start
    regsub {\$_[A-Za-z0-9_]+_/} $start / start
    set name [get_full_name $pin]
    if {![dict exists $found $name]} {
      dict set found $name [list "[group_of $pin] [scan_enable $pin]" {}]
    }
    set starts [lindex [dict get $found $name] 1]
    if {[dict size $registers] && ![llength $starts]} {
      set starts [launches $pin $registers]
    } elseif {![dict size $registers] && $start ni $starts} {
      lappend starts $start
    }
    dict set found $name [list [lindex [dict get $found $name] 0] $starts]
  }
  set groups {}
  dict for {name row} $found {
    lassign $row group starts
    puts $endpoint_file [join [list $mode $site $command $name $group [join $starts " "]] \t]
    dict update groups $group entry {
      dict incr entry count
      foreach start $starts {
        dict set entry starts $start 1
      }
    }
  }
  foreach group [lsort [dict keys $groups]] {
    set entry [dict get $groups $group]
    puts $group_file [join [list $mode $site $command $group [dict get $entry count] [join [dict keys [dict get $entry starts]] " "]] \t]
  }
  set count [dict size $found]
  incr total $count
  puts "EXCEPTION $mode $site $command [describe $arguments] endpoints $count groups [dict size $groups]"
}
close $endpoint_file
close $group_file
puts "EXCEPTIONS $mode [llength $exceptions] endpoints $total"

# false paths, then timing of what a left-out exception covered
foreach exception $exceptions {
  lassign $exception command site arguments
  if {$command eq "set_false_path" && $site ne $leave_out} {
    held_set_false_path {*}$arguments
  }
}

if {$leave_out ne ""} {
  set path $out/${mode}_without_[string map {: _ .sdc ""} $leave_out].rpt
  set report [open $path w]
  foreach exception $exceptions {
    lassign $exception command site arguments
    if {$site ne $leave_out} continue
    set side [expr {"-hold" in $arguments ? "min" : "max"}]
    set filter [path_filter $arguments]
    puts $report "$command $site left out, $side paths"
    close $report
    report_checks -path_delay $side -group_path_count 10000 -endpoint_path_count 1 -format end {*}$filter >> $path
    report_checks -path_delay $side -group_path_count 3 {*}$filter >> $path
    set report [open $path a]
  }
  close $report
}
