# The platform's clock wire estimate is 51 ohm/um, while the tree is routed
# on M5 and above at about 19.
set_wire_rc -clock -layer M5

# memory clock pins
# The tree builder gives macros a tree of their own, which left the memories
# far earlier than the registers. Their clock pins are taken off the net here
# and joined to a leaf of the register tree once it is built.
set block [ord::get_db_block]
set ::memory_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if { ![get_property $pin is_register_clock] && ![get_property $pin is_clock] } {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set peers {}
    foreach other [$net getITerms] {
      if { [string match SDFH* [[[$other getInst] getMaster] getName]] } {
        lappend peers [[$other getInst] getName]
      }
    }
    if { ![llength $peers] } {
      utl::error FLW 920 "no register shares the clock net of [get_full_name $pin]"
    }
    lappend ::memory_clocks [list [$inst getName] [$iterm getMTerm] $peers]
    $iterm disconnect
  }
}
utl::info FLW 921 "[llength $::memory_clocks] memory clock pins taken off the tree"

# spare register clock pins
# Spare registers far from other sinks lengthened the tree and moved the
# port registers' arrival later than the mean, which cost 250 hold buffers
# after the tree. They are taken off the net here and joined to the leaf of
# the nearest register once the tree is built, as the memories are.
set ::spare_clocks {}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  set peers {}
  foreach other [$net getITerms] {
    set peer [$other getInst]
    if { [string match SDFH* [[$peer getMaster] getName]] && ![string match spare_* [$peer getName]] } {
      lappend peers [$peer getName]
    }
  }
  lappend ::spare_clocks [list [$inst getName] [$iterm getMTerm] $peers]
  $iterm disconnect
}
utl::info FLW 928 "[llength $::spare_clocks] spare register clock pins taken off the tree"
