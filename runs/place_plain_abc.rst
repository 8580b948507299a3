Placement with the plain mapping script
=======================================

The RTL of 62fc9d2 was taken from a clean build folder through synthesis,
floorplan and placement with the committed flow of 81b888f (one plain ABC
mapping pass) on 7 threads, as the first stages of ``make final``. Figures
are from the flow's reports at the slow corner with ideal clocks and
placement parasitics::

   worst slack max 68.08
   tns max 0.00
   core_clk period_min = 872.92 fmax = 1145.58
   ring_clk period_min = 4201.42 fmax = 238.01
   Design area 20071 um^2 57% utilization.

=============================  ====================
figure                         value
=============================  ====================
synthesised cells              92,280
cell area with macros          19,281 um2
starting utilisation           54.3%
placed instances               95,574
placed utilisation             57%
worst setup slack, SS          +68.1 ps
failing endpoints              0
worst path                     interpolator stage 11, ``t0`` to ``x``
=============================  ====================

The outline is still the one derived from the first synthesis (core
238.14 x 149.04 um). The plain mapping gives about 2,000 more cells than the
stock script on this RTL, so the starting utilisation is 54.3% instead of
53%, and the outline is to be derived again at RTL freeze.

The through-bus registers of both stages were placed near the north pins, so
the second stage drives the whole height of the strip to the south pins. The
plan puts the second stage at the south pins. A region for each stage is not
yet in the flow.

Not judged on this run: hold, the shift mode, the clock tree and routing.
