First whole sign-off
====================

`signoff run signoff/amboseli_dpd.toml -j 12 --record` on the routed
database of ``route_freeze.rst`` (flow of commit ab2f144, before the closure
ECO; sign-off read ``base/6_final.odb`` and ``base/6_final.gds``). It took
50 minutes and wrote the first ``runs/signoff.csv``::

   SIGNOFF FAIL amboseli_dpd (not signed off): 24 passed; failed: drc, slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage, mutants, gatesim (both netlists, 18
runs), size, structure, equiv, rtl, crossings, placement, macros, grid,
routing, power, ir, lvs, corners, parasitics, constrained, sdc, exceptions and
goals. The rtl check rests on 20,000 random cycles for 58 of 26,238 compare
points, all in the interpolator's products.

=====================================  ==================================
figure                                 value
=====================================  ==================================
setup slack, func, SS / TT / FF        +42.2 / +227.4 / +275.2 ps
hold slack, func, SS / TT / FF         +5.3 / +7.7 / +1.8 ps
hold slack, shift, SS                  -62.9 ps
port register window, core_clk, SS     29.7 ps (47 ps allowed)
clock latency, core_clk, SS            324 ps
power at TT, workload                  82.6 mW (30.0 mW of it the memories)
static IR drop                         0.68% (4.8 mV)
cells placed                           98,768
utilisation                            57.1%
wire length                            406,571 um, 886,200 vias
router violations                      0
line and branch coverage               99.4% / 99.0%
=====================================  ==================================

Misses
------

Timing. Hold in shift mode failed at the two reset synchronisers' first
stages, from ``core_rst_n`` and ``ring_rst_n`` with a minimum input delay of
zero at the mean clock arrival. In func mode the resets carry no hold check,
as they are asynchronous; shift mode had no such exception.

Clocks and slew. One leaf of the shallow ``ring_clk`` tree
(``clknet_4_15_0_ring_clk_regs``) ran 56 um along the table row to the three
table write clocks, which the flow hangs on the register tree after it is
built, and to the three table write-enable registers beside them. Their clock
pins saw up to 441 ps of slew at TT (60 ps allowed) and 471 ps at SS. One
118-pin net of the ring register decode also read up to 358 ps at FF, against
the Liberty limit of 320 ps::

   fail slew/func/TT: 441.51 ps (at most 60), u_ring_registers.table_we[2]$_SDFF_PP0_/CLK; 5 of 8431 pins over
   fail slew/func/FF: 42 pins over; worst u_ring_registers.table_we[2]$_SDFF_PP0_/CLK 0.4259 ns (at most 0.32)

Port buffers. Five scan outputs share the net of their chain's last register,
which also feeds functional logic::

   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[14], scan_out[1], scan_out[2], scan_out[7], scan_out[8] and 3 more

DRC. The power grid's M6 to M8 joins are one via array per strap pair, as
long as the core, and the M7 enclosure of each is a wrong-way M7 bar 241 um
wide::

   fail rule/M7.W.2: 49 of 'Max. horizontal width of M7 : 640nm' at (121.72, 77.19) ...; stock blocks have none

Fixes
-----

``constraints/shift.sdc`` now launches the two reset ports from their own
clocks with a 4 ns bound and no hold check, as ``func.sdc`` does. A bare hold
cut had failed the constrained check (``port_hold``) in the early run of CI.

``flow/eco_pdn.tcl`` replaces each long array with four-column stacks every
2.16 um inside its old outline (112 arrays, 12,544 stacks); every shape on
VDD and VSS stays connected. It is the closure stage (`make closure`), whose
layout the second whole run judges (``signoff_closure.rst``).

``flow/eco_close.tcl`` (`make cell-eco`) hangs each table write clock and its
nearest register on a BUFx4 beside the pin, buffers the eight scan ports,
repairs slew to 10% below the limit and hold to a 5 ps margin with the flow's
extraction (34 cells new or moved, 63 nets), and routes the touched nets
incrementally. Its detailed routing ran the whole block again (870
violations after the first pass, 393 after the second) and stopped in the
third pass on a pin that the ECO had not touched::

   [ERROR DRT-1231] Pin u_datapath.u_predistorter.g_tap\[0\].u_multiply.iq_upper\[12\]$_DFF_P_/SI does not have access point

No database was written, so the slew and port misses stay open.
