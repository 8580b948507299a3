# Sourced after pdngen in the floorplan stage (POST_PDN_TCL), so that
# placement and routing see the grid as it is streamed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M6 to M8 stacks
# pdngen joins each M8 strap to the M6 strap under it with one via array as
# long as the core, and its M7 enclosure is a wrong-way M7 bar 241 um wide,
# which breaks the deck's limit of 0.64 um on the horizontal width of M7
# (M7.W.2). Each array is cut into four-column stacks every 2.16 um inside its
# old outline.
set pitch [expr {round(2.16 * $dbu)}]
set columns 4
set limit [expr {round(0.64 * $dbu)}]
set replaced 0
set placed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    set arrays {}
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] || [$sbox getBlockVia] eq "NULL" } {
        continue
      }
      set params [[$sbox getBlockVia] getViaParams]
      set cut [[$params getCutLayer] getName]
      if { ($cut eq "V6" || $cut eq "V7") && [$sbox xMax] - [$sbox xMin] > $limit } {
        lappend arrays $sbox
      }
    }
    foreach sbox $arrays {
      set via [$sbox getBlockVia]
      set name "[$via getName]_stack"
      set stack [$block findVia $name]
      if { $stack eq "NULL" } {
        set params [$via getViaParams]
        $params setNumCutCols $columns
        set stack [odb::dbVia_create $block $name]
        $stack setViaParams $params
      }
      set half [expr {([[$stack getBBox] xMax] - [[$stack getBBox] xMin]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      set x_first [expr {[$sbox xMin] + $half}]
      set x_last [expr {[$sbox xMax] - $half}]
      set shape [$sbox getWireShapeType]
      for { set x $x_first } { $x <= $x_last } { incr x $pitch } {
        odb::dbSBox_create $swire $stack $x $y $shape
        incr placed
      }
      odb::dbSBox_destroy $sbox
      incr replaced
    }
  }
}
utl::info FLW 970 "$replaced M6 to M8 via arrays replaced by $placed stacks"
if { !$replaced } {
  utl::error FLW 971 "no via array wider than 0.64 um on V6 or V7: the grid has changed"
}

# M4 enclosures of the capture memory stacks
# The M4 to M6 stacks on the capture memories' rails get an M4 enclosure as
# tall as the M6 strap, 288 nm, an even multiple of the 24 nm minimum, which
# the deck forbids for M4 (M4.W.3) once the memory's own rail is not in the
# GDS to merge with. Each such via is replaced by a copy whose M4 box is
# 24 nm taller.
set min_width [expr {round(0.024 * $dbu)}]
set max_width [expr {round(0.48 * $dbu)}]
set swapped 0
set taller [dict create]
foreach via [$block getVias] {
  set even 0
  foreach box [$via getBoxes] {
    set height [expr {[$box yMax] - [$box yMin]}]
    if { [[$box getTechLayer] getName] eq "M4" && $height <= $max_width && $height % (2 * $min_width) == 0 } {
      set even 1
    }
  }
  if { !$even || [string match *_m4odd [$via getName]] } {
    continue
  }
  set copy [odb::dbVia_create $block "[$via getName]_m4odd"]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    set grow [expr {[$layer getName] eq "M4" ? $min_width / 2 : 0}]
    odb::dbBox_create $copy $layer [$box xMin] [expr {[$box yMin] - $grow}] [$box xMax] [expr {[$box yMax] + $grow}]
  }
  dict set taller [$via getName] $copy
}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    set old {}
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [dict exists $taller [[$sbox getBlockVia] getName]] } {
        lappend old $sbox
      }
    }
    foreach sbox $old {
      set copy [dict get $taller [[$sbox getBlockVia] getName]]
      lassign [$sbox getViaXY] x y
      odb::dbSBox_create $swire $copy $x $y [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      incr swapped
    }
  }
}
utl::info FLW 972 "$swapped grid vias with an even M4 height replaced, [dict size $taller] via kinds"
