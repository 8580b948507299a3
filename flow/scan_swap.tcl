set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every DFFHQN becomes the SDFH of the same drive and Vt under its own name.
# The masters differ in their pins, so each register is created afresh and
# joined to its old nets. SI stays open until the chains are stitched.
set registers {}
foreach inst [$block getInsts] {
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive vt] } {
    lappend registers [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  }
}

foreach register $registers {
  lassign $register inst scan_master
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
}

set left [llength [lmap inst [$block getInsts] {
  expr {[string match DFF* [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
if { $left } {
  utl::error FLW 902 "$left registers have no scan twin"
}
utl::info FLW 903 "[llength $registers] registers swapped to SDFH"
