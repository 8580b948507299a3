Release 1.0
===========

The release run is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone
with an empty build folder, on this machine's 15 cores at 12 threads.
``make leakage`` ran first in that clone, at commit e66ef71, from synthesis
to the leakage ECO's GDS. The clone was then brought to commit f364cb2,
which changes only the README, and ``make signoff`` found the flow up to
date and went on from the hand-off views. With ``--release`` the sign-off command
also plants the project's faults (``signoff/amboseli_dpd.toml``, two of them
at release only) and compares the run's figures with ``runs/signoff.csv``,
which the clean-checkout run of commit 117ca6a recorded
(``signoff_fanout.rst``). Between 117ca6a and f364cb2 no flow input
changed.

Times
-----

=========================  ===========  ============================================
step                       time         note
=========================  ===========  ============================================
synthesis to placement     19 min       ``make leakage``
clock tree                 9 min        4,416 hold buffers, as at 117ca6a
global routing             61 min       4,157 hold buffers, as at 117ca6a
detailed routing           92 min       33.5 GB at peak, 0 violations
final report and GDS       10 min
closure stage              5 min        worst hold at FF 2.7 to 6.4 ps, three cells to RVT
leakage ECO                15 min       17,535 cells to RVT
hand-off views             8 min        ``make signoff`` from here
sign-off, closed block     53 min       with the five faults
sign-off, leakage ECO      43 min       frozen against the closure layout
project checks             11 min       four-state, scan shift, targets on both layouts
model check                5 min        both corners, model and min library
=========================  ===========  ============================================

The flow took 3 h 32 min to the leakage ECO's GDS and ``make signoff``
2 h 1 min (14.4 GB at peak), 5 h 33 min in all. Global and detailed routing
took 61 and 92 minutes, against 51 and 68 at 117ca6a, with the same results;
the cause of the difference was not looked into. For the first 35 minutes a
continuous-integration run of commit f364cb2 ran beside the flow at
3 threads, in a clone of its own (``make ci``: 5 passed, 0 failed).

Sign-off
--------

Both configurations ran one after the other, each with 12 jobs::

   SIGNOFF PASS amboseli_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS amboseli_dpd_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check read the locked limits and passed in both. The faults check
of the closed block planted the five faults of the project's own checks,
and each check failed with its message::

   PASS  faults       5 of 5 items passed, 585 s

The record check found the 19 recorded figures of each configuration within
2% of ``runs/signoff.csv``, and each equals the recorded value as printed.
The figures below equal those of the run at 117ca6a (``signoff_fanout.rst``)
as printed there. The rtl check of each configuration read the RTL as written and
proved 8,400 of 8,457 registers, with 0 differences in 64 random runs of
20,000 cycles for the other 57.

=============================  ==================  ==================
figure                         closed block        leakage ECO
=============================  ==================  ==================
setup at SS                    +43.5 ps            +20.2 ps
hold at FF, TT, SS             +6.4, +15.2, +26.5  +10.9, +15.2, +26.5
port register window at SS     27.6 ps             27.6 ps
clock slew at TT               43.4 ps             43.4 ps
worst data slew                260.2 ps at SS      280.0 ps at SS
IR drop, VDD and VSS           0.63%, 0.52%        0.60%, 0.51%
power at TT, workload          84.1 mW             82.9 mW
leakage at TT                  0.92 mW             0.83 mW
placed cells                   103,148             103,148
cells resized, moved, added    (closure stage)     17,535, 0, 0
mutants caught                 28 of 30, 17 of 20  28 of 30, 17 of 20
DRC windows judged             80 of 400           80 of 400
=============================  ==================  ==================

Mutant 93 (``rtl/correlator.v:77``) survived in both configurations, as in
the runs of 0f3c0f3 with the rtl failure; the passing runs there had proved
it equivalent. The control draw still passes, 17 of 20 against a limit of 14.

Project checks and models
-------------------------

``make checks`` on the closure layout and ``make check-scan check-targets``
with ``TARGETS_ECO=1`` on the leakage layout passed::

   FOURSTATE PASS: no control output unknown after either reset (seed 1)
   SCAN PASS: 16 chains shift from scan_in to scan_out, 8431 registers
   TARGETS PASS: build/flow/results/asap7/amboseli_dpd/eco/6_final.odb        (SLVT 20.54%, RVT 62.87%)
   SCAN PASS: 16 chains shift from scan_in to scan_out, 8431 registers
   TARGETS PASS: build/flow/results/asap7/amboseli_dpd/leakage/6_final.odb    (SLVT 14.13%, RVT 79.87%)

``make check-models`` on the views that ``make handoff`` wrote in this run::

   [INFO FLW-0993] min library: 746 clock-to-output tables moved, by up to 169.9 ps    (SS)
   [INFO FLW-0993] min library: 746 clock-to-output tables moved, by up to 93.9 ps     (FF)
   FLW-0954 model at slow matches flat timing within 3 ps in 1622 checks
   FLW-0954 model at fast matches flat timing within 3 ps in 1622 checks

The worst differences were -0.01 ps (``ring_in_data[62]`` hold, SS) and
0.01 ps (``ring_in_data[47]`` setup, FF).

``make picture`` on this run's leakage layout rewrote ``runs/layout.png``
and ``runs/layout_routed.png`` byte for byte.

Release 1.0 is commit f364cb2, and it is built by checking out that commit.

Not run
-------

- The deck's other 320 windows of 10 um.
- A top level with the block.
