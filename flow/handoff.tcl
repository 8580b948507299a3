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
  }
  default {
    utl::error FLW 990 "unknown hand-off step $step"
  }
}
utl::info FLW 991 "hand-off step $step written"
