Spare cells and hold repair
===========================

Release 1.2 adds spare cells to the layout of release 1.1 with the same RTL,
outline, constraints and limits (specification, Floorplan, Spare cells).
``flow/spare_cells.tcl`` runs in the tap cell stage and fixes 73 clusters
before global placement. The flow ran from synthesis at 12 threads in the
session's build folder.

Insertion and placement
-----------------------

The stage's own report (from the stage script run again on the macro
placement database once its messages were renumbered), and ``make
check-spares`` on the detailed placement (``3_5_place_dp.odb``)::

   [INFO FLW-0925] spare cells: 14 grid points over macros, 73 clusters (63 basic, 10 control), 1404 cells, 165.4 um2
   [INFO FLW-0926] spare cells: worst distance to a cluster 21.6 um at (1.08 65.88), limit 25 um
   [INFO FLW-0979] all registers: 8431, distance to the nearest cluster median 9.1 um, 99% 19.4 um, worst 21.8 um, limit 25 um
   [INFO FLW-0979] control registers: 2373, distance to the nearest cluster median 7.7 um, 99% 17.7 um, worst 20.8 um, limit 25 um
   [INFO FLW-0975] 1404 spare cells in 73 clusters, 1404 planned; registers on core_clk 73, on ring_clk 40
   [INFO FLW-0978] SPARE PASS: every planned spare cell in place, tied, open and clocked

The control area (x 0 to 112 um, y 23 to 68 um) comes from a global
placement of the same netlist without spare cells, where the registers of
the ring, event and capture control units lay within these ranges:

==================  =========  ======================  ======================
unit                registers  x, 10% to 90% (um)      y, 10% to 90% (um)
==================  =========  ======================  ======================
ring registers      787        21.1 to 64.9            42.0 to 57.0
event unit          811        42.2 to 80.7            26.5 to 63.9
event bridge        446        41.1 to 98.5            39.8 to 52.6
correlator          141        11.7 to 95.8            33.7 to 42.5
capture readout     56         13.8 to 110.3           41.2 to 50.2
ring node           65         1.2 to 6.3              43.7 to 59.8
==================  =========  ======================  ======================

The scan chains have the lengths of release 1.1 (521 and 522 registers on
``core_clk``, 566 and 567 on ``ring_clk``), since stitching and the tree
order pass over the spare registers. Global routing had no overflow.

The sign-off command's structure, equiv and crossings checks passed on the
placed database (``--only structure`` and ``--only equiv,crossings`` with
``-D variant=base -D stage=3_3_place_gp``), and rtl on the detailed
placement, 7 of 7 items, with 64 of 26,238 compare points on random
simulation. The structure check found nothing to list: tied inputs and open
outputs are none of its classes, so no ``[[allow]]`` entry names the spare
cells. Its gate simulation on the same database failed only on a test whose
stimulus files ``make cases`` had not yet written.

``make check-spares`` failed as it should on the first tap cell database,
whose insertion had skipped the clock pins of the registers (the pin's
signal type is CLOCK). The message then had the number 0932, now 0976::

   [WARNING FLW-0932] spare_b00_sdfh_0/CLK is clocked from none

Hold repair
-----------

The spare cells first cost hold cells. The same flow without them (the
stage left out, the same thread count) reproduced release 1.1's 1,084
endpoints and 2,512 buffers after the tree, and with them every stage
repaired more:

=================================  ============  =========  =========  =========  =========
figure                             no spare      spare, in  spare, on  any Vt     RVT
                                   cells         the tree   a leaf     HB4xp67    HB4xp67
=================================  ============  =========  =========  =========  =========
endpoints under 12 ps, tree        1,084         1,130      1,127      1,086      1,127
hold cells after the tree          2,512         2,762      2,750      1,069      1,197
endpoints under 13 ps, global      not run       444        341        179        93
hold cells at global routing       not run       426        322        158        87
total                              2,798 (1.1)   3,188      3,072      1,227      1,284
worst setup at global routing      +11.7 (1.1)   +0.12      +0.96      +1.70      +2.08
=================================  ============  =========  =========  =========  =========

The second column built the spare registers into the tree, which moved the
port registers later than the mean clock arrival, against which the port
budgets count. Clock latency at FF after the tree, placement estimate (ps):

=============================  ============  ==========  ===========
registers                      no spare      spare, in   spare, on
                               cells         the tree    a leaf
=============================  ============  ==========  ===========
all, mean                      249.1         255.0       255.7
first through-bus stage, mean  266.8         277.7       280.6
carrier inputs, mean           249.5         264.1       265.2
=============================  ============  ==========  ===========

Taking the spare registers off the net before the tree and joining each to
the leaf of its nearest register afterwards (``flow/cts_pre.tcl``,
``flow/cts_post.tcl``) left the latencies where they were, so the cause is
the placement around the fixed clusters, not the clock sinks. By the
endpoint that each buffer serves, the 250 more buffers were 220 on the first
through-bus stage's data inputs, 36 on the carrier input registers and 75 on
gate inputs behind ports, less 53 on the event bridge's mirror word.

The last two columns let hold repair use the kit's delay cell ``HB4xp67``,
38 ps at FF where a ``BUFx2`` gives 17 ps, for 1.4 times its area, so a
hold path that needed two or three buffers takes one cell. The first, an
experiment, ran the clock tree and global routing steps of the spare cell placement with
``HB4xp67`` of every Vt allowed, and repair chose the RVT cell each time.
The flow lifts the stock bar on xp cells for the RVT ``HB4xp67`` only, and
in the clock tree and global routing steps only (``flow/config.mk``).

Rebuilt from the tap cell stage with that list (and the spare cells' supply
pins tied, see below), the flow inserted 1,197 hold cells after the tree
(1,127 endpoints) and 87 at global routing (93 endpoints), and global
routing ended at +2.08 ps of setup on the flow's estimate. Detailed routing
ended with 0 violations. The closure layout holds 1,284 hold cells
(1,267 ``HB4xp67`` and 17 ``BUFx2``, all RVT), 130.5 um2, against release
1.1's 2,798 ``BUFx2`` of 204.6 um2.

Supply pins
-----------

The first routed layout failed the sign-off grid check: 2,270 supply pins
of the spare gates and tie cells were on no net, because the grid stage's
global connect passes over do-not-touch cells. The stage now ties them
before marking them, ``make check-spares`` checks every spare cell's supply
pins (it failed on that layout with ``spare_b00_nand2_1/VDD is not on
VDD``), and the flow was rebuilt from the tap cell stage. The same run
showed that ``make check-floorplan`` counted the 113 spare registers as off
the chains; it now passes over them and fails on a spare register found in
a chain.

Worst data slew
---------------

The sign-off electrical check gave the worst data slew at SS as 248.6 ps
on the first routed layout and 252.3 ps on the rebuilt one, both at
``_139354_/A``, 68 ps or more under the Liberty limit (release 1.1:
291.3 ps). The net, ``_008534_``, is the ``QN`` output
of ``u_datapath.u_nco1.sine_step[7]`` (``SDFHx1``, LVT), with 13 loads of
the oscillator's step logic spread over 28 um east of the register and the
scan input of ``u_datapath.u_nco1.sine_base[8]`` 5.7 um west of it. The
scan hop adds the shortest branch, so the slew comes from the functional
fanout of an x1 register, which placement repair leaves within its 20%
margin of the limit. The layout of release 1.1, with its 291.3 ps, was not
rebuilt in this session, so its net was not named.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` at commit 18d04a8, on
the rebuilt layout in the same build folder, wrote the hand-off views with
the spare cell map, ran the command on both configurations and the
project's checks, and wrote ``runs/signoff.csv``::

   SIGNOFF PASS amboseli_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS amboseli_dpd_leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   spare_cell_moved | the command exited with 2 and printed 'spare_b00_sdfh_0 lies at'
   [INFO FLW-0978] SPARE PASS: every planned spare cell in place, supplied, tied, open and clocked
   SCAN PASS: 16 chains shift from scan_in to scan_out, 8431 registers
   FLW-0954 model at slow matches flat timing within 3 ps in 1622 checks

=============================  ================  ================
figure                         closed block      leakage ECO
=============================  ================  ================
setup at SS                    +25.0 ps          +20.1 ps
hold at FF                     +8.2 ps           +8.8 ps
power at TT on the workload    82.87 mW          81.56 mW
leakage at TT                  0.916 mW          0.817 mW
data slew at SS                252.3 ps          313.6 ps
IR drop                        0.62%             0.62%
Vt mix                         SLVT 21.8%,       RVT 77.9%,
                               LVT 19.0%         LVT 8.4%
=============================  ================  ================

The four-state check, scan shift and targets on both layouts and the model
check passed. The command's drc check judged 80 windows of each layout with
0 violations and 42,830 stock markers. The clock slew at TT, 42.2 ps, is
worst at a spare register's clock pin (``spare_c64_sdfh_3/CLK``). The DRC
of the flow's deck over the whole die was not run on this layout.
