# takes u_capture_control.epoch[1] off its chain in the stitched netlist: the
# register that shifts from epoch[1] is given epoch[1]'s own scan input
set netlist build/flow/results/asap7/amboseli_dpd/eco/6_final.v
set channel [open $netlist]
set text [read $channel]
close $channel

# net on one pin of a cell instance, as the netlist writes it
proc pin_net { text instance pin } {
  set start [string first " $instance " $text]
  set end [string first ";" $text $start]
  set at [string first ".$pin\(" $text $start]
  if { $start < 0 || $at < 0 || $at > $end } {
    error "no pin $pin found on $instance"
  }
  set first [expr {$at + [string length $pin] + 2}]
  set last [expr {[string first ")" $text $first] - 1}]
  return [list $first $last]
}

set register {\u_capture_control.epoch[1]$_SDFF_PP0_}
set source [string range $text {*}[pin_net $text $register SI]]
set net [string range $text {*}[pin_net $text $register QN]]

# follow the scan hop through its hold buffers to the next scan input
set target ""
for { set depth 0 } { $depth < 16 && $target eq "" } { incr depth } {
  set at [string first ".SI($net)" $text]
  if { $at >= 0 } {
    set first [expr {$at + 4}]
    set target [list $first [expr {$first + [string length $net] - 1}]]
    break
  }
  set next ""
  set search 0
  while { [set at [string first ".A($net)" $text $search]] >= 0 } {
    set start [string last "\n" $text $at]
    set end [string first ";" $text $at]
    if { [regexp {^\s*BUF\S+\s} [string range $text [expr {$start + 1}] $end]] } {
      regexp {\.Y\(([^)]*)\)} [string range $text $at $end] - next
      break
    }
    set search [expr {$at + 1}]
  }
  if { $next eq "" } {
    break
  }
  set net $next
}
if { $target eq "" } {
  error "no scan input found behind $register"
}
set text [string replace $text {*}$target $source]
puts "the register after u_capture_control.epoch\[1\] now shifts from $source"

set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
