# hold timing at FF of every scan hop of a routed layout, with the clock
# arrivals behind it and the delay that its hold buffers add
source $::env(FLOW_VARS)
suppress_message STA 1212
foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HOPS_DB)
read_spef $::env(HOPS_SPEF)

# The flow's constraints leave scan_en free, so that the hops are timed.
cd $::env(PROJECT_DIR)
set ::clock_tree_built 1
source constraints/flow.sdc

proc ps { value } {
  format %.2f [expr {$value * 1e12}]
}

set block [ord::get_db_block]
set inputs {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend inputs [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "lib_pin_name == SI"]
  }
}

proc earliest { pin } {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] min]
  if { $path eq "NULL" || $path eq "" } {
    return ""
  }
  return [$path arrival]
}

set table [open $::env(HOPS_OUT) w]
puts $table "endpoint\tstartpoint\tslack\tlaunch_clock\tcapture_clock\tcrpr\teffective_skew\tbuffer_delay\tslack_without_buffers"
set hops 0
foreach end [find_timing_paths -path_delay min -to $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set path [$end path]
  set pins [lreverse [$path pins]]
  set start [[$path start_path] pin]
  set start_index [lsearch -exact $pins $start]
  if { [$start is_top_level_port] || $start_index < 1 } {
    continue
  }
  set launch [earliest [lindex $pins [expr {$start_index - 1}]]]
  set capture [$end target_clk_delay]

  # The reconvergence credit is what the required time lacks of the capture
  # clock, the 8 ps hold uncertainty of the constraints and the library's
  # hold time.
  set crpr [expr {$capture + 8e-12 + [$end margin] - [$end data_required_time]}]

  # delay of the hold buffers on the hop, each with the wire ahead of it
  set added 0.0
  for { set index 2 } { $index < [llength $pins] } { incr index } {
    set pin [lindex $pins $index]
    if { [regexp {^hold[0-9]+$} [get_full_name [$pin instance]]] && [get_property $pin direction] eq "output" } {
      set added [expr {$added + [earliest $pin] - [earliest [lindex $pins [expr {$index - 2}]]]}]
    }
  }
  set slack [$end slack]
  puts $table [join [list [get_full_name [$end pin]] [get_full_name $start] [ps $slack] \
    [ps $launch] [ps $capture] [ps $crpr] [ps [expr {$capture - $launch - $crpr}]] [ps $added] \
    [ps [expr {$slack - $added}]]] \t]
  incr hops
}
close $table
utl::info FLW 957 "$hops scan hops timed"
