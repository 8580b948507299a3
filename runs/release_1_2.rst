Release 1.2
===========

The release run is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone
of commit 8c4134c with an empty build folder, alone on this machine's 15
cores at 12 threads. ``make signoff`` built the layout from synthesis
through the closure stage and the leakage ECO, wrote the hand-off views,
ran the sign-off command on the closed block and then on the leakage ECO,
with the project's faults and the comparison with ``runs/signoff.csv``, and
then the project's checks on both layouts, the spare cell check and the
model check. The flow inputs of 8c4134c are those of the record run of
release 1.2's changes at 18d04a8 (``spare_cells.rst``); the commits between
change documents and the DRC scripts only. Release 1.2 is commit 8c4134c,
and it is built by checking out that commit.

Times
-----

=========================  ===========  ============================================
step                       time         note
=========================  ===========  ============================================
synthesis to placement     10 min       spare cells fixed in the tap cell stage
clock tree                 4 min        1,197 hold cells, as in the record run
global routing             6 min        87 hold cells, as in the record run
detailed routing           37 min       33.1 GB at peak, 0 violations
final report and GDS       6 min
closure stage              2 min        worst hold at FF 7.7 ps, no cell changed
leakage ECO                7 min        14,096 cells to RVT
hand-off views             4 min        with the spare cell map
sign-off, closed block     25 min       with the six faults
sign-off, leakage ECO      19 min       frozen against the closure layout
project checks             5 min        four-state, scan shift, targets and spare cells on both layouts
model check                3 min        both corners, model and min library
=========================  ===========  ============================================

``make signoff`` took 2 h 7 min 54 s from 23:39 to 01:47, at 33.1 GB at
peak (``/usr/bin/time``). Nothing else ran beside it.

The layout
----------

Synthesis gave the record run's netlist line for line, once the source
paths in its attributes are set aside, and the clock tree and global
routing repaired the same 1,127 and 93 endpoints with the same 1,197 and 87
hold cells (1,267 ``HB4xp67`` and 17 ``BUFx2``). The global routing guides
equal the record run's byte for byte. The final netlist differs from the
record run's in the names of six nets only (``net8898`` to ``net8903``, the
same nets in another order), and detailed routing went another way from its
track assignment on (31,447 against 31,478 vertical wires): 410,873 um of
wire and 881,756 vias, against 410,874 um and 882,475 in the record run.
The ``COMPONENTS`` section of the closure layout's DEF, every cell with its master and place, equals the record run's byte for byte. The cause of the renumbered nets was not found; the record run's build had
kept its synthesis and floorplan from an earlier run of the same inputs.
The spare cell map that ``make handoff`` wrote equals the record run's
byte for byte. ``scripts/gds_same.py``, which compares two GDS files record
by record without their header dates, finds the two leakage GDS files
different, as the routing is. It was seen to give SAME for a file against a
copy with its library date changed, DIFFERENT for the closure against the
leakage GDS of the record run, and an error for a truncated copy.

The closure stage found hold at FF at 7.7 ps and setup at SS at 22.2 ps by
the flow's timing, above its floors, and changed nothing. The leakage ECO
started from the same Vt mix (RVT 59.2%, LVT 19.0%, SLVT 21.8%) and moved
8,169, 2,645 and 3,282 cells to RVT in its rounds above 200, 150 and
120 ps. Its round above 100 ps ended at 19.9 ps of setup at SS after nine
attempts, under its 20 ps floor, and was undone, and the ECO ends at the
first round it undoes. It moved 14,096 cells in all, where the record run
moved 18,132 and went on down to its round above 40 ps. The flow's leakage
at SS fell from 2.429 to 1.976 mW (1.802 mW in the record run).

Sign-off
--------

Both configurations ran one after the other, each with 12 jobs::

   SIGNOFF PASS amboseli_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS amboseli_dpd_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check compared the locked limits and testbench and passed in both
(the clone lay beside the folder that holds them). The faults check of the
closed block planted the six faults of the project's own checks, and each
check failed with its message::

   PASS  faults       6 of 6 items passed, 360 s
   spare_cell_moved | the command exited with 2 and printed 'spare_b00_sdfh_0 lies at'

The record check found the 19 recorded figures of each configuration within
their bars of ``runs/signoff.csv`` (for example power 82.863 against 82.872
mW, hold 8.094 against 8.178 ps). The rtl check of each configuration read
the RTL as written::

   PASS  rtl          7 of 7 items passed, 1159 s                    (closed block)
   PASS  rtl          7 of 7 items passed, 1152 s                    (leakage ECO)
           note: not a full proof: 58 of 26238 compare points rest on 20000 random cycles

The mutants check caught 28 of 30 of its full draw and 18 of 20 of its
control draw in each configuration. It proved mutant 93
(``rtl/correlator.v:77``) equivalent, which agrees with the project's own
examination (``mutants_survivors.rst``), and mutant 15
(``rtl/resync_control.v:56``, a state bit inverted in ``state == CLEAR``),
which was not examined by hand. Mutants 5, 8, 91 and 106 survived, as before.

=============================  ==================  ==================  ==================
figure                         release 1.1         closed block        leakage ECO
=============================  ==================  ==================  ==================
setup at SS                    +49.1 ps            +22.2 ps            +20.2 ps
hold at FF, TT, SS             +6.0, +16.7, +19.6  +8.1, +11.6, +14.7  +9.3, +11.6, +16.0
port register window at SS     21.0 ps             32.3 ps             32.4 ps
clock slew at TT               43.6 ps             42.8 ps             42.7 ps
worst data slew at SS          291.3 ps            248.1 ps            315.9 ps
IR drop, VSS and VDD           0.51%, 0.63%        0.62%, 0.59%        0.62%, 0.57%
power at TT, workload          83.1 mW             82.86 mW            81.91 mW
leakage at TT                  0.915 mW            0.916 mW            0.846 mW
placed cells                   97,352              97,218              97,218
cell area                      12,986 um2          13,084 um2          13,084 um2
wire length                    412.8 mm            410.9 mm            410.9 mm
cells resized, moved, added    (closure stage)     none                14,096, 0, 0
DRC windows judged             80 of 400           80 of 400           80 of 400
=============================  ==================  ==================  ==================

The 1.1 column is the closed block of release 1.1's release run
(``release_1_1.rst``). The worst setup path of the closed block at SS runs
from ``u_datapath.u_nco1.cross_cosine[8]`` to
``u_datapath.u_rotator1.u_multiply.qi_middle[21]``, and that of the leakage
layout from ``u_datapath.u_delay.g_part[0].c3[18]`` to ``t2[18]``. The worst
hold path at FF, TT and SS of both layouts runs from ``scan_in[12]`` to the
scan input of ``u_datapath.u_nco0.cross_cosine[13]``. The clock slew at TT
is worst at a spare register's clock pin (``spare_c64_sdfh_3/CLK``). The
worst data slew of the closed block is at ``_139354_/A``, on the net of the
record run (``spare_cells.rst``); that of the leakage layout is at
``_163467_/A2``, 4.1 ps under the limit, after the leakage ECO's first round
took the slew slack from 71.9 ps to 4.1 ps. The drc check judged 80 windows
of each layout with 0 violations and 42,616 markers in 15 stock rules.

Project checks and models
-------------------------

``make checks`` on the closure layout and ``make check-scan check-targets
check-spares`` with ``TARGETS_ECO=1`` on the leakage layout passed::

   FOURSTATE PASS: no control output unknown after either reset (seed 1)
   SCAN PASS: 16 chains shift from scan_in to scan_out, 8431 registers
   TARGETS PASS: build/flow/results/asap7/amboseli_dpd/eco/6_final.odb        (SLVT 21.81%, RVT 59.20%)
   [INFO FLW-0978] SPARE PASS: every planned spare cell in place, supplied, tied, open and clocked
   SCAN PASS: 16 chains shift from scan_in to scan_out, 8431 registers
   TARGETS PASS: build/flow/results/asap7/amboseli_dpd/leakage/6_final.odb    (SLVT 16.22%, RVT 73.70%)
   [INFO FLW-0978] SPARE PASS: every planned spare cell in place, supplied, tied, open and clocked

The spare cell check found the 1,404 planned cells in 73 clusters in both
layouts, 73 spare registers on ``core_clk`` and 40 on ``ring_clk``, and every
register within 21.8 um of a cluster (limit 25 um). The chains have the
lengths of release 1.1, 521 or 522 on ``core_clk`` and 566 and 567 on
``ring_clk``. ``make check-models`` on the views that ``make handoff`` wrote
in this run::

   FLW-0954 model at slow matches flat timing within 3 ps in 1622 checks
   FLW-0954 model at fast matches flat timing within 3 ps in 1622 checks

with 0 misses and a worst difference of 0.01 ps at each corner
(``car1_tready`` hold at SS, ``ring_in_data[53]`` setup at FF).

``make picture`` on this run's leakage layout wrote ``runs/layout.png``,
equal byte for byte to the record run's picture, and
``runs/layout_routed.png``, which is committed from this run.

Against the targets of release 1.2
----------------------------------

====================================================  ===============  ==================================
target                                                release 1.1      release 1.2
====================================================  ===============  ==================================
spare cells in both final layouts as planned          none             1,404 in 73 clusters, SPARE PASS
hold cells on the closure layout, at most 2,938       2,798 (205 um2)  1,284 (130.5 um2)
power at TT, closed block, within 1% of 83.1 mW       83.1 mW          82.86 mW (-0.3%)
power at TT after the leakage ECO, within 1% of       81.8 mW          81.91 mW (+0.1%)
81.8 mW
setup at SS, both modes, both layouts                 +49.1, +20.1 ps  +22.2, +20.2 ps
hold at every corner, both modes; at FF at least      +6.0, +9.0 ps    +8.1, +9.3 ps
6 ps                                                  at FF            at FF
port register window at SS, at most 47 ps             21.0 ps          32.3 ps
clock slew at TT, at most 60 ps                       43.6 ps          42.8 ps
data slew at SS, at most 320 ps                       291.3 ps         248.1, 315.9 ps
IR drop, at most 3%                                   0.63%            0.62%
SLVT at most 35% closed, RVT at least 30% after       21.8%, 79.7%     21.8%, 73.7%
the ECO
outline and RTL                                       243.432 x        unchanged (sign-off placement,
                                                      152.82 um,       design)
                                                      b4e6dc9
DRC over the whole die by the flow's deck             not run          15 stock rules, no latch-up marker
====================================================  ===============  ==================================

The closed block's power falls by 0.28 mW against 1.1 (82.863 against
83.144 mW from each run's sign-off figures). By the command's groups,
combinational power is 30.34 mW, sequential 14.11 mW, clock 8.45 mW and the
memories 29.97 mW; the 1,514 fewer hold cells account for the fall, and the
spare cells add about 0.1 mW of clock power and 1.7 uW of leakage
(specification, Spare cells). After the leakage ECO the power is 0.11 mW
above 1.1's, because the ECO moved 14,096 cells to RVT where 1.1's moved
18,545: leakage at TT is 0.846 mW against 0.811 mW.

DRC
---

The sign-off command's drc check judged its 80 windows of each layout with
0 violations. Once the release run had ended, ``make drc-deck`` ran every
part of the flow's deck over the whole die of this run's leakage GDS, the
latch-up rule in 24 windows with its 30 um margin, in 1 h 45 min at eight
jobs: ``ACTIVE.LUP.1`` found no marker, and the front-end and back-end
rules broke 15 rules, all in the command's stock list
(``drc_full_die.rst``, The whole die of the 1.2 release layout).
