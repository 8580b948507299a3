First placement of the RTL
==========================

The first synthesis of the full RTL was placed at 941 ps in the outline that
its cell area sets. The figures come from the flow's placed database timed at
the slow corner with the functional constraints, ideal clocks, the 5% and 10%
derates and 28 ps of setup uncertainty, with parasitics estimated from the
placement.

Size and outline
----------------

Synthesis gave 89,511 cells and 11,155 um2 of standard cells, with 7,577
registers and 55 clock gates (47 from the RTL's wrappers, 8 inferred), against
6,400 um2 in the plan. At 53% starting utilisation this needs 35,490 um2 of
core, so the outline is 238.14 x 149.04 um (1.60:1) instead of 206 x 129 um.
The band between the capture memories is 104 um tall and the through-bus strip
71 um wide. Placed, with scan flops, port buffers and repair, the cells take
13,262 um2 and the utilisation is 58.8%.

Timing
------

======================  ==============
worst setup slack       -265.1 ps
total negative slack    -178.4 ns
failing endpoints       1,265
ring_clk worst slack    +3,909 ps
======================  ==============

The failing endpoints fall into three groups, all of them single-stage
arithmetic of 30 to 38 logic levels::

   -265.1  u_datapath.u_delay.delay_value[*] -> u_datapath.u_delay.g_part[*].c3[17]
   -255.3  u_event_unit.count[*] -> u_datapath.u_delay.delay_rate[*]
   -254.4  u_datapath.u_table[*].u_memory.gain[1] -> u_datapath.u_predistorter.g_tap[*].u_multiply.ii_lower[24]
   -252.0  u_event_unit.count[*] -> u_datapath.u_address.setting_shift[*]
   -248.2  u_event_unit.count[*] -> u_datapath.u_nco1.rate_word[*]
   -242.3  u_event_unit.count[*] -> u_datapath.u_nco1.accumulator[*]
   -238.0  u_datapath.u_delay.g_part[*].t0[9] -> u_datapath.u_delay.g_part[*].x[14]

- The interpolator's window select and C1 to C3 in stage 7: the integer part
  of the delay drives a 52-load buffer into the 19-sample history and then a
  carry chain (1,150 ps of arrival).
- The timed-event due test: the 48-bit count compare of each unit gates the
  load of the settings and the oscillator accumulators.
- The predistorter's partial products after the table output register.

The through-bus, the port registers and every ring path meet timing.

Congestion
----------

Global routing of the placed database on M2 to M7 finished with no overflow
on any layer. Usage was 37% on M2, 29% on M3, 15% on M4 and under 4% on M5 to
M7, over 567 mm of wire.

Run time
--------

On 8 threads: synthesis 10 minutes, floorplan 5 minutes, global placement 10
minutes, repair and detailed placement 10 minutes.

Not run here: timing with a clock tree, hold, the shift mode and the fast
corner. The synthesis read the RTL as it stood at commit a602892, and the
interpolator has been recoded since.
