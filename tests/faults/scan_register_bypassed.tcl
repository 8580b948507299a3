# reroutes the scan input of u_capture_control.epoch[2] in the stitched netlist to that of epoch[1], so epoch[1] drops off its chain
set netlist build/flow/results/asap7/amboseli_dpd/eco/6_final.v
set channel [open $netlist]
set text [read $channel]
close $channel

# first and last character of the net on a register's SI pin
proc scan_input { text register } {
  set start [string first " \\$register " $text]
  set end [string first ";" $text $start]
  set pin [string first ".SI(" $text $start]
  if { $start < 0 || $pin < 0 || $pin > $end } {
    error "no scan input found for $register"
  }
  set first [expr {$pin + 4}]
  set last [expr {[string first ")" $text $first] - 1}]
  return [list $first $last]
}

set source [scan_input $text {u_capture_control.epoch[1]$_SDFF_PP0_}]
set net [string range $text {*}$source]
set target [scan_input $text {u_capture_control.epoch[2]$_SDFF_PP0_}]
set text [string replace $text {*}$target $net]
puts "u_capture_control.epoch\[2\] now shifts from $net"

set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
