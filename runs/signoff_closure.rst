Whole sign-off of the closure layout
====================================

`signoff run signoff/amboseli_dpd.toml -j 12 --record` on the closure stage's
layout (``eco/6_final.odb`` and ``eco/6_final.gds``): the routed database of
``route_freeze.rst`` with the grid ECO of ``flow/eco_pdn.tcl``, and the shift
SDC with the reset exceptions, at commit b6ab017. It took 32 minutes and
renewed ``runs/signoff.csv``::

   SIGNOFF FAIL amboseli_dpd (not signed off): 26 passed; failed: clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

Compared with ``signoff_first.rst``, the shift mode's hold and output paths
now pass (slack 36 of 36 items), and the DRC deck finds no marker outside the classes that stock blocks break
(42,062 such markers in 15 rules, against 288,626 in 16 before the grid ECO).
Both remaining failures are the misses already listed there; ``signoff/pending``
was written after this run had started, so its verdict is FAIL and not OPEN.

=====================================  ==================================
figure                                 value
=====================================  ==================================
setup slack, func, SS / TT / FF        +42.2 / +227.4 / +275.2 ps
hold slack, func, SS / TT / FF         +5.3 / +7.7 / +1.8 ps
setup and hold slack, shift, SS        +703.5 / +5.3 ps
port register window, core_clk, SS     29.7 ps (47 ps allowed)
port register window, ring_clk, SS     159.7 ps (400 ps allowed)
clock latency and skew, SS             324 ps, 180 ps
power at TT, workload                  82.6 mW (30.0 mW memories, 8.2 mW clock, 0.9 mW leakage)
static IR drop                         0.70% (4.9 mV), fed at the M9 pins
DRC, router, LVS                       0 markers judged, 0 violations, pass
line and branch coverage               99.4% / 99.0%
mutants, all / control                 90% / 90%
=====================================  ==================================

A run of the same configuration that was stopped after 26 minutes, on the
closure layout with the first shift SDC fix alone, failed the shift mode's
output setup by -551.6 ps from ``core_rst_n`` to ``car0_tready``: the reset
bound of 4 ns had replaced the clock requirement on the test-mode reset
bypass to the ready outputs. Those paths are cut in ``constraints/shift.sdc``
with a written reason, and `signoff run --only slack,constrained,exceptions,sdc`
then passed before the whole run above.

`signoff run --only electrical,clocks` on the same layout, with
``signoff/pending`` in place, then marked both checks OPEN, each failing item
matched by its row::

   SIGNOFF PARTIAL amboseli_dpd (not signed off): 0 passed; open: clocks, electrical

Still open, on ``signoff/pending``: the clock slew at the table write-enable
registers (441.5 ps at TT against 60 ps), the data slew on the same ring
leaf and on one 118-pin ring decode net, and the eight scan ports without a
buffer. The cell ECO (`make cell-eco`) carries a fix for each, but its
detailed routing stopped with DRT-1231 (``signoff_first.rst``).
