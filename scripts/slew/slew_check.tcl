# worst data slew at SS of a routed layout against release 1.3's target of
# SLEW_LIMIT ps (300), below the Liberty limit of 320 ps that sign-off judges.
# Reads SLEW_ODB, the flow's slow Liberty files (FLOW_VARS), the func
# constraints (SLEW_SDC) and SS parasitics (SLEW_SPEF). A pin on a clock net
# is listed but not judged, since clock slew has its own limit at TT.
# Prints SLEW PASS or SLEW FAIL.
source $::env(FLOW_VARS)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SLEW_ODB)
read_sdc $::env(SLEW_SDC)
read_spef $::env(SLEW_SPEF)
set limit $::env(SLEW_LIMIT)
set block [ord::get_db_block]

proc slew_lines { text } {
  set found {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*(\(VIOLATED\)|\(MET\))?\s*$} $line -> pin lim slew slack] } {
      lappend found [list $pin $lim $slew $slack]
    }
  }
  return $found
}

proc on_clock_net { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
    if { $pin eq "" } { return 0 }
    set net [[ord::get_db_block] findNet $name]
  } else {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  }
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

# the worst pin against the Liberty limits
sta::redirect_string_begin
report_check_types -max_slew -digits 1
set worst [slew_lines [sta::redirect_string_end]]
if { [llength $worst] != 1 } {
  puts "SLEW FAIL: the slew report gave [llength $worst] worst pins, not one"
  exit 1
}
lassign [lindex $worst 0] pin lim slew slack
puts "worst slew at SS: $pin $slew ps (Liberty limit $lim ps)"

# every pin above the target
set_max_transition $limit [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set over [slew_lines [sta::redirect_string_end]]
set data 0
foreach entry $over {
  lassign $entry pin lim slew slack
  if { [on_clock_net $pin] } {
    puts "clock pin above $limit ps, not judged: $pin $slew ps"
  } else {
    incr data
    puts "data pin above $limit ps: $pin $slew ps"
  }
}
if { [llength $worst] == 1 && $data == 0 } {
  puts "SLEW PASS: no data pin above $limit ps at SS on $::env(SLEW_ODB), worst $slew ps"
} else {
  puts "SLEW FAIL: $data data pins above $limit ps at SS on $::env(SLEW_ODB)"
}
