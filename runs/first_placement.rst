First placement at 941 ps
=========================

The RTL of commit a602892 (89,511 cells) was placed on the floorplan of the plan (core
238 x 149 um, 52.9% starting utilisation) and timed at the slow corner with
placement parasitics, scan flops, clock gates, 5% OCV and 28 ps of
uncertainty, before the flow's timing repair. The flow reported::

   wns max -301.19
   tns max -174839.17

1,281 endpoints failed. Grouped by the unit of the endpoint:

=================================================  =========  ========
endpoint group                                     endpoints  worst ps
=================================================  =========  ========
predistorter tap 0 partial products                107        -301
interpolator stage 7 (window and C1 to C3)          188        -294
rotator partial products                           245        -253
oscillator accumulators and rate words             about 130  -222
table address setting and power registers          about 40   -215
predistorter tap 1 and 2 partial products          202        -213
event unit lead rule                               16         -201
capture control due tests                          20         -140
carrier sum                                        about 30   -101
=================================================  =========  ========

The paths fall into three causes. The oscillator, event unit, capture control
and table address endpoints all start at the shared 48-bit sample count,
which drives a due test of each unit through a buffer tree and a 48-bit
subtract in the same cycle as the register it loads. The interpolator's
whole-sample select drives about 350 multiplexers through three buffer levels
before the C1 to C3 adds. The multipliers' operand registers drive every
partial product of their unit, so two or three buffer levels come before the
first gate of each array.

The fixes are in the RTL and keep the latency at 23 cycles: due decisions
registered one cycle ahead from compares prepared when the event arrives,
replicated select registers in the interpolator, and operand register copies
for each partial-product group.

A synthesis with Yosys's Booth multipliers (``synth -booth``) on the same RTL
was timed without wires and was worse than the default mapping (interpolator
-216 against -147 ps, rotators -183 against -138 ps), so the default mapping
stays.
