source $::env(FLOW_VARS)

# one corner and one view a session
# The flat session times the hand-off netlist with its SPEF; the model
# session times the Liberty model in a wrapper. Both get the model's clocks
# and a zero budget on every data port against both clocks, so that each
# port's worst slack is one number to compare.
set name $::env(DESIGN_NAME)
set corner $::env(MODEL_CORNER)
set step $::env(MODEL_STEP)
set views $::env(HANDOFF_DIR)
set out $::env(MODEL_CHECK_DIR)
set limit_ps $::env(MODEL_LIMIT_PS)

proc file_text { path } {
  set channel [open $path]
  set text [read -nonewline $channel]
  close $channel
  return $text
}

switch $step {
  flat {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty $library
    }
    read_verilog $views/$name.v
    link_design $name
    read_spef $views/$name.spef
  }
  model {
    # the model for setup, its min library for hold
    set library $views/${name}_$corner.lib
    if { [info exists ::env(MODEL_LIBRARY)] } {
      set library $::env(MODEL_LIBRARY)
    }
    set min_library $views/${name}_${corner}_min.lib
    if { [info exists ::env(MODEL_MIN_LIBRARY)] } {
      set min_library $::env(MODEL_MIN_LIBRARY)
    }
    read_liberty -max $library
    read_liberty -min $min_library

    # wrapper with the block's own port declarations
    set declarations {}
    set connections {}
    foreach line [split [file_text $views/$name.v] "\n"] {
      if { [regexp {^\s*(wire|endmodule)\M} $line] } {
        break
      }
      if { [regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z_0-9]*)\s*;} $line -> direction range port] } {
        lappend declarations [string trim $line]
        lappend connections ".$port\($port\)"
      }
    }
    if { [llength $declarations] == 0 } {
      puts "FLW-0950 no port declarations found in $views/$name.v"
      exit 1
    }
    set wrapper [open $out/${name}_model_top.v w]
    puts $wrapper "module ${name}_model_top ("
    puts $wrapper "  [join [lmap connection $connections { string range [lindex [split $connection (] 0] 1 end }] ",\n  "]);"
    foreach declaration $declarations {
      puts $wrapper "  $declaration"
    }
    puts $wrapper "  $name u_block ("
    puts $wrapper "    [join $connections ",\n    "]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $out/${name}_model_top.v
    link_design ${name}_model_top
  }
  default {
    puts "FLW-0951 unknown step $step"
    exit 1
  }
}

read_sdc $::env(PROJECT_DIR)/constraints/model.sdc
set_propagated_clock [all_clocks]

# zero budgets on every data port
set clock_ports [get_ports {core_clk ring_clk}]
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if { [get_full_name $port] ni {core_clk ring_clk} } {
    lappend inputs $port
  }
}
set outputs [get_ports -filter "direction == output"]
set_input_delay 0 -clock core_clk $inputs
set_input_delay 0 -clock ring_clk -add_delay $inputs
set_output_delay 0 -clock core_clk $outputs
set_output_delay 0 -clock ring_clk -add_delay $outputs

# worst slack of each port, in ps
proc port_slack { side port delay } {
  set worst ""
  foreach path [find_timing_paths -$side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [expr {1e12 * [$path slack]}]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    return none
  }
  return [format %.2f $worst]
}

set rows {}
foreach port $inputs {
  lappend rows [list [get_full_name $port] [port_slack from $port max] [port_slack from $port min]]
}
foreach port $outputs {
  lappend rows [list [get_full_name $port] [port_slack to $port max] [port_slack to $port min]]
}
set table [open $out/${corner}_$step.txt w]
foreach row $rows {
  puts $table [join $row " "]
}
close $table
puts "FLW-0952 $step at $corner: [llength $rows] ports written"

if { $step eq "model" } {
  set flat [dict create]
  foreach line [split [file_text $out/${corner}_flat.txt] "\n"] {
    dict set flat [lindex $line 0] [lrange $line 1 2]
  }
  set compared 0
  set misses 0
  set worst_difference 0.0
  set worst_port ""
  set report [open $out/${corner}_compare.rpt w]
  puts $report "Liberty model of $name at $corner against flat timing, slack in ps, limit $limit_ps ps"
  puts $report ""
  puts $report [format "%-24s %-5s %10s %10s %8s" port check flat model difference]
  foreach row $rows {
    lassign $row port setup hold
    if { ![dict exists $flat $port] } {
      puts $report [format "%-24s not in the flat table" $port]
      incr misses
      continue
    }
    foreach check {setup hold} model_slack [list $setup $hold] flat_slack [dict get $flat $port] {
      if { $model_slack eq "none" && $flat_slack eq "none" } {
        continue
      }
      incr compared
      if { $model_slack eq "none" || $flat_slack eq "none" } {
        puts $report [format "%-24s %-5s %10s %10s %8s" $port $check $flat_slack $model_slack "no path"]
        incr misses
        continue
      }
      set difference [expr {$model_slack - $flat_slack}]
      if { abs($difference) > abs($worst_difference) } {
        set worst_difference $difference
        set worst_port "$port $check"
      }
      if { abs($difference) > $limit_ps } {
        puts $report [format "%-24s %-5s %10.2f %10.2f %8.2f" $port $check $flat_slack $model_slack $difference]
        incr misses
      }
    }
  }
  if { [dict size $flat] != [llength $rows] } {
    puts $report "flat table has [dict size $flat] ports, model [llength $rows]"
    incr misses
  }
  puts $report ""
  puts $report "checks compared: $compared"
  puts $report [format "worst difference: %.2f ps (%s)" $worst_difference $worst_port]
  puts $report "misses: $misses"
  close $report
  puts [file_text $out/${corner}_compare.rpt]
  if { $compared == 0 || $misses > 0 } {
    puts "FLW-0953 model at $corner: $misses misses in $compared checks"
    exit 1
  }
  puts "FLW-0954 model at $corner matches flat timing within $limit_ps ps in $compared checks"
}
exit 0
