Table memory pin edges
======================

The first detailed routing of the whole block (recoded RTL, clock tree built,
global route with no overflow) stopped after 38 minutes, at 70% of its first
pass, on the pins of two of the three table memories::

   [ERROR DRT-0255] Maze Route cannot find path of net u_datapath.u_table\[0\].u_memory.read_data\[38\] in worker of routeBox ( 107730 63840 ) ( 111720 67830 ).
   Failed to find a path between pin u_datapath.u_table\[0\].u_memory.u_ram/waddr_in[4] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_4_15_0_ring_clk_regs in worker of routeBox ( 163590 87780 ) ( 167580 91770 ).
   Elapsed time: 37:58.12[h:]min:sec. CPU time: user 16087.71 sys 295.87 (719%). Peak memory: 32638628KB.

Every failure lay in a routing box across the west (pin) edge of
``u_table[0]`` or ``u_table[2]``. ``u_table[1]`` routed. The 339 nets that
reach a table memory were then routed alone, as for the capture memories, and
gave the same eleven errors in four minutes.

Cause
-----

The tables differ only in where their pin edge falls on the M5 track grid
(offset 0.012 um, pitch 0.048 um). The row was spaced on the placement site
grid, so the three edges lay 6, 24 and 42 nm past a multiple of the M5 pitch,
that is -6, +12 and +30 nm from a track. The memory obstructs M1 to M4 over its
whole outline and its M4 pins stand every third track, so each pin is reached
from an access point 18 nm outside the edge, and only the table at +12 nm
routed.

Moving the two other tables to the same phase, and nothing else, removed
every DRT-0255 in the 339-net run. That run still ended with about 1,300
violations, because the power grid had been built for the old positions and
was not rebuilt for it.

Fix
---

``flow/macros.tcl`` now places every table with its pin edge 12 nm east of an
M5 track, found from the block's track grid. The row keeps its channels of
19.4 um and moves by at most 24 nm.

The floorplan and placement were run again with this, the grid rebuilt, and
the 341 table nets routed alone once more. No DRT-0255 came, but the
violations fell only slowly, from 1,320 after the first pass to 1,151 after
the twelfth, when the run was stopped::

   Viol/Layer          M4     V4     M5     V5     M6
   CutSpcTbl            0     25      0     25      0
   EOL                  0      0    108      0      0
   Metal Spacing      131      0     51      0      0
   Short                9     13     82      3      5
   eolKeepOut          88      0    549      0     12

They lie at the table pins, where every pin on three M4 tracks has to turn
within the 2 um halo under the macro grid's M5 straps. This is still open.
A wider keep-out on the pin side than the plan's 2 um halo is the next
attempt, as the platform's own macro halo is 10 um.

=========================  ================  ================  ================
                           ``u_table[0]``    ``u_table[1]``    ``u_table[2]``
=========================  ================  ================  ================
pin edge, first route      109.782 um        137.592 um        165.402 um
from the M5 track          -6 nm             +12 nm            +30 nm
first route                DRT-0255          no error          DRT-0255
pin edge now               109.800 um        137.592 um        165.384 um
table nets alone, now      no DRT-0255       no DRT-0255       no DRT-0255
=========================  ================  ================  ================

Also seen in that run: pdngen joins each M8 strap to the M6 strap below it
with one via array as long as the core, about 3,050 by 4 cuts on V6 and V7
each. Each array leaves an M7 bar 0.288 um wide across the block every
2.7 um, so M7 cannot carry long vertical wires, and the router held 30 GB.
Removing those arrays did not change the table errors. Connecting M6 to M8
at discrete points needs another grid, which has not been tried.

Not run yet: the whole block's detailed routing with the new table positions,
and so no DRC count, antenna check or routed timing exists.

M4 track phase
--------------

The remaining violations came from the other axis. The table pins are 24 nm
squares centred 60 nm above the memory's origin and 144 nm apart, and the
block's M4 tracks lie at 0.012 + 0.048 n um. With the row on the placement
grid (origin at y = 59.67 um in the new outline) every pin centre fell 12 nm
off an M4 track, so no pin could be left straight along its own track.
``flow/macros.tcl`` now moves the row up to the next point where the pin
centres lie on M4 tracks (42 nm, to y = 59.712 um), keeping the M5 phase of
the pin edge.

The 325 nets that reach a table were routed alone again on the placed
database of commit 165c2d6 (all other signal nets removed, the same layer
adjustment of 0.25, three threads)::

   iteration   violations
   0           1,269   (M2 288 shorts and 234 eolKeepOut at the cell pins, M5 14)
   1           72
   2           14
   3           0

The first pass still meets the far ends of those nets among the densely placed
cells, but the router now clears everything within four passes, where the
same run on the old phase stood at 1,151 violations after twelve.
