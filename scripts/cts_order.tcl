# database order of the six nets that the clock tree stage's timing repair adds
# (net8898 to net8903), read from CTS_ODB. Prints CTS ORDER PASS when CTS_FIRST
# comes first of them, CTS ORDER OTHER when another does, and CTS ORDER MISSING
# when any of them is absent.
set names {net8898 net8899 net8900 net8901 net8902 net8903}
read_db $::env(CTS_ODB)
set block [ord::get_db_block]
set order {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [lsearch -exact $names $name] >= 0 } {
    lappend order $name
  }
}
puts "nets in database order: $order"
if { [llength $order] != [llength $names] } {
  puts "CTS ORDER MISSING: [expr {[llength $names] - [llength $order]}] of $names not in $::env(CTS_ODB)"
} elseif { [lindex $order 0] eq $::env(CTS_FIRST) } {
  puts "CTS ORDER PASS: $::env(CTS_FIRST) first of the six"
} else {
  puts "CTS ORDER OTHER: [lindex $order 0] first of the six, $::env(CTS_FIRST) expected"
}
