source $::env(FLOW_VARS)
source $::env(FLOW_HOME)/scripts/util.tcl
source $::env(PLATFORM_TCL)

# one corner a session
# With both corners loaded, a timing model of the fast corner takes the slow
# corner's clock-to-output delays, so each Liberty view and each constraint
# file is written in a session of its own.
set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)
if { $step in {views sdc_func sdc_shift lib_slow} } {
  set view_corner slow
} else {
  set view_corner fast
}
set ::env(CORNERS) $view_corner
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

proc file_text { path } {
  set channel [open $path]
  set text [read -nonewline $channel]
  close $channel
  return $text
}

switch $step {
  views {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
    write_verilog $out/$name.v -remove_cells [find_physical_only_masters]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/$name.spef

    # Vt mix
    set count [dict create L 0 R 0 SL 0]
    set per_class [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if { ![regexp {^([A-Z]+).*_ASAP7_75t_(L|R|SL)$} $master -> class vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
        continue
      }
      dict incr count $vt
      dict incr per_class "$class $vt"
    }
    set total [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
    set report [open $out/${name}_vt.rpt w]
    puts $report "Vt mix of $name, standard cells without taps, fill and decap"
    puts $report ""
    puts $report [format "%-8s %8s %7s" Vt cells share]
    foreach vt {R L SL} label {RVT LVT SLVT} {
      puts $report [format "%-8s %8d %6.1f%%" $label [dict get $count $vt] [expr {100.0 * [dict get $count $vt] / $total}]]
    }
    puts $report [format "%-8s %8d" total $total]
    puts $report ""
    puts $report [format "%-12s %8s %8s %8s" class RVT LVT SLVT]
    set classes {}
    dict for {key value} $per_class {
      lappend classes [lindex $key 0]
    }
    foreach class [lsort -unique $classes] {
      set row [list $class]
      foreach vt {R L SL} {
        lappend row [expr {[dict exists $per_class "$class $vt"] ? [dict get $per_class "$class $vt"] : 0}]
      }
      puts $report [format "%-12s %8d %8d %8d" {*}$row]
    }
    close $report
  }
  sdc_func -
  sdc_shift {
    # The mode's constraints count the port budgets from the register nearest
    # the mean clock arrival, which the sign-off helper finds on the routed
    # tree. The hand-off copy names those registers and needs no helper.
    set mode [string range $step 4 end]
    read_spef $out/$name.spef
    cd $::env(PROJECT_DIR)
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set file [open $out/${name}_$mode.sdc w]
    puts $file "# $mode mode of $name, with the port budgets' reference registers of the routed clock tree"
    puts $file ""
    foreach clock {core_clk ring_clk} {
      set pin [lindex [at_mean_arrival $clock] 3]
      puts $file "set reference_pin($clock) {[get_full_name $pin]}"
    }
    puts $file "proc at_mean_arrival { clock } {"
    puts $file "  global reference_pin"
    puts $file "  list -clock \$clock -reference_pin \[get_pins \$reference_pin(\$clock)\]"
    puts $file "}"
    foreach line [split [file_text constraints/$mode.sdc] "\n"] {
      if { [string match "source /opt/signoff/*" $line] } {
        continue
      }
      if { [regexp {^source (constraints/\S+)$} $line -> included] } {
        puts $file [file_text $included]
        continue
      }
      puts $file $line
    }
    close $file
  }
  lib_slow -
  lib_fast {
    # Timing models come from the clocks and functional case analysis alone.
    # A driving cell on the clock port would be counted into every arc.
    read_spef $out/$name.spef
    read_sdc $::env(PROJECT_DIR)/constraints/model.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${name}_$view_corner -cell_name $name $out/${name}_$view_corner.lib

    # early clock-to-output
    # Each clock-to-output arc of the model holds the latest arrival at its
    # output, which reads hold at a top level better than the block has it.
    # The min library repeats the model with those tables moved down by the
    # spread between the latest and the earliest arrival at each output.
    set outputs [get_ports -filter "direction == output"]
    foreach clock {core_clk ring_clk} {
      set_output_delay 0 -clock $clock -add_delay $outputs
    }
    set spread [dict create]
    foreach port $outputs {
      foreach edge {rise fall} {
        set arrival [dict create]
        foreach delay {max min} {
          foreach path [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            dict set arrival "[get_name [$path target_clk]] $delay" [expr {1e12 * [$path data_arrival_time]}]
          }
        }
        foreach clock {core_clk ring_clk} {
          if { [dict exists $arrival "$clock max"] && [dict exists $arrival "$clock min"] } {
            dict set spread "[get_full_name $port] $clock $edge" \
              [expr {[dict get $arrival "$clock max"] - [dict get $arrival "$clock min"]}]
          }
        }
      }
    }

    set model_lines {}
    set pin ""
    set related ""
    set arc_type ""
    set table ""
    set shifted 0
    set missing {}
    set widest 0.0
    foreach line [split [file_text $out/${name}_$view_corner.lib] "\n"] {
      if { [regexp {^(\s*)library \(} $line -> indent] } {
        set line "${indent}library (${name}_${view_corner}_min) \{"
      }
      regexp {^\s*pin\("([^"]+)"\)} $line -> pin
      if { [regexp {^\s*timing\(\)} $line] } {
        set related ""
        set arc_type ""
      }
      regexp {related_pin : "([^"]+)"} $line -> related
      regexp {timing_type : ([a-z_]+)} $line -> arc_type
      regexp {^\s*([a-z_]+)\([A-Za-z_0-9]+\) \{} $line -> table
      if { $arc_type eq "rising_edge" && $table in {cell_rise cell_fall}
           && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values] } {
        set key "$pin $related [string range $table 5 end]"
        if { ![dict exists $spread $key] } {
          lappend missing $key
        } else {
          set shift [dict get $spread $key]
          set widest [expr {max($widest, $shift)}]
          set values [lmap value [split $values ","] { format %.5f [expr {[string trim $value] - $shift}] }]
          set line "${indent}values(\"[join $values ,]\");"
          incr shifted
        }
      }
      lappend model_lines $line
    }
    if { [llength $missing] > 0 } {
      utl::error FLW 992 "no early arrival for [llength $missing] clock-to-output tables, first [lindex $missing 0]"
    }
    set file [open $out/${name}_${view_corner}_min.lib w]
    puts $file [join $model_lines "\n"]
    close $file
    utl::info FLW 993 [format "min library: %d clock-to-output tables moved, by up to %.1f ps" $shifted $widest]
  }
  default {
    utl::error FLW 990 "unknown hand-off step $step"
  }
}
utl::info FLW 991 "hand-off step $step written"
