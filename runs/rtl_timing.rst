Timing fixes in the RTL and the mapping script
==============================================

The second placement (``place_second.rst``) failed by 245 ps before timing
repair. Its failing endpoints had three causes in the RTL: every unit's due
test subtracted the shared 48-bit count in the cycle that used the result, the
interpolator's whole-sample select drove 352 multiplexers through buffer
trees, and the operand registers of each multiplier drove all its partial
products. The RTL was changed in five commits, each bit-exact on the
testbench with the latency unchanged at 23 cycles:

=======  ===================================================================
commit   change
=======  ===================================================================
8e484d9  each unit applies its event on a registered equality of the count
         with a match count stored per kind when the event arrives
445d552  the whole-sample select is held in eight registered copies, one per
         4-bit slice of I and Q, at most 44 loads each
3e30051  rotator and predistorter coefficients cut at bits 6 and 12, so every
         partial product is at most 16 x 6, with own operand copies
ccebad4  the table-address squares cut the same way, fed from their own copy
         of the interpolator output
62fc9d2  one more oscillator stage for the correction multiply, which runs
         ahead of the data and adds no latency
=======  ===================================================================

Each change was placed as a whole block with the flow settings of the time,
at the slow corner, before timing repair:

======================================  ==========  ==========
group                                   before      after
======================================  ==========  ==========
worst slack                             -244.8 ps   -188.9 ps
total negative slack                    -88.6 ns    -49.9 ns
failing endpoints                       1,101       793
oscillator rate word, from the count    -131 ps     +285 ps
table settings, from the count          -126 ps     +221 ps
interpolator stage 7                    -193 ps     -128 ps
rotator partial products                -245 ps     -112 ps
predistorter partial products           -187 ps     -109 ps
======================================  ==========  ==========

The remaining misses were not in the RTL's depth. A 48-bit subtract that
placed alone with +450 ps of slack fell to -153 ps when placed beside an
unrelated multiplier, and kept +447 ps when ABC ran a single mapping pass
(``&st; &nf``). The stock speed script's restructuring rounds lengthen the
short paths towards the depth of the deepest one. With the plain script
(``flow/abc_map.script``) the same placement gave:

==========================  ====================  ===================
ABC script                  RTL before the fixes  RTL of 62fc9d2
==========================  ====================  ===================
stock speed script          -244.8 ps             -188.9 ps
one mapping pass            +10.5 ps              +68.1 ps
==========================  ====================  ===================

No endpoint failed with the plain script.

The plain script also took about 12 minutes less for synthesis and placement.
Synthesised cells rose from 85,970 to 90,367 and registers from 7,595 to
8,431, while placed instances fell from 106,878 to 106,405, because fewer
buffers were needed.

These were trial placements of the flow on 4 threads with the flow's scripts
copied to a build folder. The clock tree, routing and hold were not run on
them.
