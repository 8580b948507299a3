Release 1.1
===========

The release run is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone
of commit 01db1c0 with an empty build folder, alone on this machine's 15
cores at 12 threads. ``make signoff`` built the layout from synthesis
through the closure stage and the leakage ECO, wrote the hand-off views,
ran the sign-off command on the closed block and then on the leakage ECO,
with the project's faults and the comparison with ``runs/signoff.csv``, and
then the project's checks on both layouts and the model check. The flow
inputs of 01db1c0 are those of the record run (``hold_recovery.rst``) with
the new stack vias of the capture memories' grid (``drc_full_die.rst``).
Later commits change documents and the DRC windows script only.
Release 1.1 is commit 01db1c0, and it is built by checking out that commit.

Times
-----

=========================  ===========  ============================================
step                       time         note
=========================  ===========  ============================================
synthesis to placement     23 min
clock tree                 7 min        2,512 hold buffers, as in the record run
global routing             14 min       286 hold buffers, as in the record run
detailed routing           67 min       33.5 GB at peak, 0 violations
final report and GDS       9 min
closure stage              3 min        worst hold at FF 1.7 to 6.0 ps, four cells to RVT
leakage ECO                14 min       18,545 cells to RVT
hand-off views             5 min
sign-off, closed block     38 min       with the five faults
sign-off, leakage ECO      35 min       frozen against the closure layout
project checks             8 min        four-state, scan shift, targets on both layouts
model check                4 min        both corners, model and min library
=========================  ===========  ============================================

The flow took 2 h 18 min to the leakage ECO's GDS and ``make signoff``
1 h 31 min more, 3 h 49 min in all (33.5 GB at peak). While the flow ran to the clock tree stage, the back-end
deck ran beside it at three jobs over the capture memories' grid bands
(``drc_full_die.rst``); nothing else ran beside detailed routing or the
sign-off runs.

The layout
----------

The routed layout is the record run's, but for the capture memories' grid
stacks. The global routing guides equal those of the clean checkout of
0e34dfa byte for byte. Detailed routing gave the same 412,765 um of wire
and 887,696 vias as the record run. The closure layout's netlist equals
the record run's byte for byte, and so do the ``COMPONENTS`` and ``NETS``
sections of its DEF; only ``SPECIALNETS`` and the via list differ, by the
3,255 stacks of ``VIA45_5_1_58_58_m4odd``. The closure stage swapped the
same four cells, and the leakage ECO moved the same 18,545 cells to RVT.

Sign-off
--------

Both configurations ran one after the other, each with 12 jobs::

   SIGNOFF PASS amboseli_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS amboseli_dpd_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check read the locked limits and testbench and passed in both. The
faults check of the closed block planted the five faults of the project's
own checks, and each check failed with its message::

   PASS  faults       5 of 5 items passed, 464 s

The record check found the 19 recorded figures of each configuration within
2% of ``runs/signoff.csv``. The rtl check of each configuration read the
RTL as written::

   PASS  rtl          7 of 7 items passed, 1812 s                    (closed block)
   PASS  rtl          7 of 7 items passed, 2083 s                    (leakage ECO)
           note: not a full proof: 59 of 26238 compare points rest on 20000 random cycles

The mutants check caught 28 of 30 of its full draw and 18 of 20 of its
control draw, and proved mutant 93 (``rtl/correlator.v:77``) equivalent,
which agrees with the project's own examination
(``mutants_survivors.rst``). Mutants 5, 8, 91 and 106 survived, as before.

=============================  ==================  ==================  ==================
figure                         release 1.0         closed block        leakage ECO
=============================  ==================  ==================  ==================
setup at SS                    +43.5 ps            +49.1 ps            +20.1 ps
hold at FF, TT, SS             +6.4, +15.2, +26.5  +6.0, +16.7, +19.6  +9.0, +19.1, +24.9
port register window at SS     27.6 ps             21.0 ps             21.0 ps
clock slew at TT               43.4 ps             43.6 ps             43.5 ps
worst data slew                260.2 ps at SS      291.3 ps at SS      291.1 ps at SS
IR drop, VDD                   0.63%               0.63%               0.61%
power at TT, workload          84.1 mW             83.1 mW             81.8 mW
leakage at TT                  0.915 mW            0.915 mW            0.811 mW
placed cells                   103,148             97,352              97,352
cell area                      13,408 um2          12,986 um2          12,986 um2
wire length                    414.0 mm            412.8 mm            412.8 mm
cells resized, moved, added    17,535, 0, 0        (closure stage)     18,545, 0, 0
DRC windows judged             80 of 400           80 of 400           80 of 400
=============================  ==================  ==================  ==================

Every figure of the closed block equals the record run's as printed there
(``hold_recovery.rst``). The hold slack at FF, 6.001 ps, is at the floor
that the closure stage keeps, and its worst path is the record run's, to
the capture memory's ``wd_in[28]``. The worst setup path at SS is the
record run's as well, from ``u_datapath.u_predistorter.line[151]`` to
``g_tap[0].u_multiply.qq_middle[20]``, +49.1 ps (``scripts/worst_path.py``
on ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``).

The leakage layout's worst setup path at SS and worst hold path at FF are
the record run's too (``hold_recovery.rst``), at +20.1 ps and +9.0 ps.

Project checks and models
-------------------------

``make checks`` on the closure layout and ``make check-scan check-targets``
with ``TARGETS_ECO=1`` on the leakage layout passed::

   FOURSTATE PASS: no control output unknown after either reset (seed 1)
   SCAN PASS: 16 chains shift from scan_in to scan_out, 8431 registers
   TARGETS PASS: build/flow/results/asap7/amboseli_dpd/eco/6_final.odb        (SLVT 21.76%, RVT 60.68%)
   SCAN PASS: 16 chains shift from scan_in to scan_out, 8431 registers
   TARGETS PASS: build/flow/results/asap7/amboseli_dpd/leakage/6_final.odb    (SLVT 13.35%, RVT 79.73%)

The chains have the lengths of release 1.0, 521 or 522 on ``core_clk`` and
566 and 567 on ``ring_clk``, in the clock tree order that
``flow/scan_order.tcl`` gives them. ``make check-models`` on the views that
``make handoff`` wrote in this run::

   [INFO FLW-0993] min library: 746 clock-to-output tables moved, by up to 220.6 ps    (SS)
   [INFO FLW-0993] min library: 746 clock-to-output tables moved, by up to 118.0 ps    (FF)
   FLW-0954 model at slow matches flat timing within 3 ps in 1622 checks
   FLW-0954 model at fast matches flat timing within 3 ps in 1622 checks

with 0 misses and a worst difference of 0.01 ps at each corner
(``ring_in_data[21]`` setup at SS, ``ring_in_data[10]`` setup at FF). Each
view was written in a session with one corner loaded.

``make picture`` on this run's leakage layout wrote ``runs/layout.png``,
equal byte for byte to the record run's picture, and
``runs/layout_routed.png``.

Against the targets of release 1.1
----------------------------------

==================================================  ===============  ===============================
target                                              release 1.0      release 1.1
==================================================  ===============  ===============================
hold buffers on the closure layout, at most 5,700   8,573 (625 um2)  2,798 (205 um2)
placed cells, fewer by at least the buffers         103,148          97,352 (5,796 fewer; 5,775
removed                                                              buffers removed)
power at TT, closed block, below 84.1 mW            84.1 mW          83.1 mW
power at TT after the leakage ECO, below 82.9 mW    82.9 mW          81.8 mW
setup at SS, both modes, both layouts               +43.5, +20.2 ps  +49.1, +20.1 ps
hold at every corner, both modes; at FF at least    +6.4, +10.9 ps   +6.0, +9.0 ps
6 ps                                                at FF            at FF
port register window at SS, at most 47 ps           27.6 ps          21.0 ps
clock slew at TT, at most 60 ps                     43.4 ps          43.6 ps
data slew, at most 320 ps                           260.2 ps         291.3 ps
IR drop, at most 3%                                 0.63%            0.63%
SLVT at most 35% closed, RVT at least 30% after     20.5%, 79.9%     21.8%, 79.7%
the ECO
outline and RTL                                     243.432 x        unchanged (sign-off placement,
                                                    152.82 um,       design)
                                                    b4e6dc9
==================================================  ===============  ===============================

The closed block's power falls by 0.96 mW. By the sign-off command's
groups, combinational power falls by 1.03 mW, most of it the 5,775 hold
buffers removed, and sequential power rises by 0.08 mW, which the longer
scan hop wires on the registers' outputs account for. Clock power falls
by 0.005 mW, leakage at TT stays at 0.915 mW (the buffers removed were
RVT), and the memories' 29.97 mW is unchanged (84.099 against 83.144 mW,
from each run's sign-off power figures).

Hold buffers and scan hops
--------------------------

``scripts/hold_buffers.tcl`` on this run's closure layout, with the
``hold<N>`` names of its clock tree database, wrote a census equal to the
record run's file for file: 2,798 buffers (2,789 ``BUFx2`` and 9
``BUFx6f``, all RVT), 204.6 um2 or 1.58% of the standard cell area, 2,512
from the tree stage's repair and 286 from global routing's, with the
groups of ``hold_recovery.rst``. ``scripts/scan_hops.tcl`` timed the
8,415 scan hops at FF, and ``scan_hops_table.py`` gave the record run's
table: 9 hops with 20 ps or more of effective skew (748 in release 1.0),
154 with hold buffers (4,657) and 7 that would miss hold without them (728,
an estimate).

DRC
---

The sign-off command's drc check judged its 80 windows, with 0 violations
and 41,683 markers in 14 stock rules, in each configuration. The flow's
back-end deck ran over the capture memories' grid bands of this run's
closure GDS (``make drc-deck`` with ``DRC_AREAS``, 34 windows, 7,820 um2,
452 s at three jobs, 1.6 GB)::

   rule          markers  alone   every_instance  cells  routing
   V1.S.4        6        0       0               0      6
   V4.M5.AUX.2   16275    0       16275           0      0
   V5.M6.AUX.2   6527     6527    0               0      0
   V7.M8.AUX.2   20224    20224   0               0      0

``M4.W.3``, 6,510 markers in the same windows of the record layout, is
gone. The other four rules are among the command's stock rules and are
the record layout's markers in these windows, marker for marker.

A second draw of the sign-off command's drc check, on this run's leakage
layout, judged 80 other windows of the die::

   signoff run signoff/amboseli_dpd_leakage.toml -j 12 --only drc --seed 11 --out build/so-drc-seed11
   PASS  drc          3 of 3 items passed, 824 s

with 0 violations and 42,285 markers in the 14 stock rules. The run ends
SIGNOFF PARTIAL, as any run of one check does. With the release run's
draw, 160 of the die's 400 windows of 10 um have been judged on the 1.1
layout; the other 240 have been judged by neither the command nor the
flow's deck.

A second release run
--------------------

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 926d508,
which changes documents and the DRC windows script only, with an empty
build folder, alone at 12 threads, ended in 3 h 48 min (13,708 s)::

   SIGNOFF PASS amboseli_dpd: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS amboseli_dpd_leakage: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with faults 5 of 5, record 19 of 19 in each configuration, rtl 7 of 7
(1,691 s and 2,076 s), and four-state, scan shift and targets on both
layouts and the model check (1,622 checks at each corner) passing. The
lock check was not applicable there, since that clone lay outside the
folder where the command finds the locked files; the first release run
judged it and passed. Its figures were not yet compared one by one with
the first run's beyond the record check's 2%.
