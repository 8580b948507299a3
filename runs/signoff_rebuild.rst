Rebuild with hold margin, leakage ECO and hand-off views
========================================================

The layout of ``signoff_pass.rst`` passed with 1.9 ps of hold at FF, and
three of its steps still lived in the closure stage. This run moves them into
the flow and adds the leakage ECO and the hand-off views that the
specification asks for.

- The M6 to M8 stacks are made right after pdngen (``flow/pdn_stacks.tcl``),
  so placement and routing see the grid as it is streamed, and the closure's
  grid ECO is gone.
- The stitcher names each scan port's net after its port. The closure stage
  now only checks input port nets, and stops on the layout of 042d74e with
  16 scan inputs on nets of other names.
- The repair after global routing keeps 18 ps of hold (``flow/grt_pre.tcl``),
  where 10 ps had shrunk to 1.9 ps in detailed routing. The closure stage's
  Vt swap aims at 6 ps.
- The through-bus's second register stage, with the inverter and port buffer
  after it, is placed beside its south pin after global placement
  (``flow/through_bus.tcl``). The placer had left both stages near the north
  pins.

Clean checkout
--------------

``make signoff NUM_CORES=12`` ran in a fresh clone of commit f6451fe with an
empty build folder, through the closure stage. Its sign-off run was stopped
and taken up again at commit 5999ead, which adds the leakage ECO and leaves
every flow input up to the closure stage as it was, so make found the
closure layout up to date. The leakage ECO was rebuilt at commit 06964cd.

=========================  ===========  ============================================
step                       time         note
=========================  ===========  ============================================
synthesis to placement     20 min       1,024 through-bus cells moved south
clock tree                 8 min        4,331 hold buffers at 10 ps
global routing             54 min       4,265 hold buffers at 18 ps (240 before), 41 min of repair
detailed routing           79 min       34 GB at peak, 0 violations after 8 passes
final report               8 min
closure stage              3 min        worst hold at FF 7.5 ps, no swap needed
leakage ECO                21 min       19,023 cells to RVT
=========================  ===========  ============================================

The hold repair after global routing took 4,305 endpoints under 18 ps and
put a buffer on nearly each, for 1.5% more cell area. The through-bus check
of the floorplan script passes on this placement and fails on that of
ebc66d4 (256 second-stage registers over 10 um from their pins).

Closed block
------------

::

   SIGNOFF FAIL amboseli_dpd (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail slew/func/FF: 52 pins over; worst _154311_/B 0.3585 ns (at most 0.32), _154317_/B 0.3584 ns (at most 0.32)

Every pin over the limit is a load of one net, ``net5546``, which a BUFx10
(``place5548``) drives from the phase XOR of ``u_nco0`` to 113 AO21 gates of
the sine step, 79 fF in all. The driver's own slew is 70 ps. The wire's
resistance across the 113 loads raises it to 358.5 ps at the far ones. The
repair after global routing aims 20% under the limit, but its estimate of
that wire is far too low. An RVT to SLVT swap of the driver moved the worst
load by 2 ps only, so the net must be split by buffers, which needs routing.
A fanout limit in the flow's constraints would split such nets before
routing, and has not been run. Besides this net, the layout has 26 signal
nets of 64 to 98 loads and 110 of 49 to 63, none over the slew limit, so a
limit of 64 would split 27 nets and one of 48 would split 137.
``signoff/pending`` lists the miss.

=============================  ================  ================
figure                         042d74e           this run
=============================  ================  ================
setup at SS                    +37.3 ps          +25.0 ps
hold at FF                     +1.9 ps           +6.9 ps
hold at TT, SS                 n/a               +15.5, +20.2 ps
clock slew at TT               47.8 ps           48.9 ps
worst data slew                296 ps            358.5 ps (one net)
IR drop, VDD                   0.58%             0.70%
power at TT, workload          82.5 mW           84.1 mW
leakage at TT                  0.9 mW            0.92 mW
placed cells                   98,441            102,887
utilisation, placed            57.1%             58.1%
wire length                    406 mm            412 mm
DRC windows judged             80 of 400         80 of 400
=============================  ================  ================

The 12 ps of setup went to the extra hold buffers, which sit on short paths
that share registers with long ones.

Leakage ECO
-----------

``make leakage`` moved 19,023 LVT and SLVT cells to RVT in rounds above 200,
150, 120 and 100 ps of setup slack. The round above 80 ps still broke the
20 ps floor after ten steps of giving back and was undone::

   [INFO FLW-0960] before: RVT 63.0%, LVT 16.4%, SLVT 20.6% of 102887 cells; leakage slow 2.428 mW, fast 0.812 mW; setup at SS 25.0 ps, hold at FF 7.5 ps, slew slack -38.5 ps, 52 slew and 0 capacitance violations
   [INFO FLW-0964] after: 19023 cells to RVT; RVT 81.5%, LVT 5.5%, SLVT 13.0% of 102887 cells; leakage slow 1.770 mW, fast 0.751 mW; setup at SS 20.1 ps, hold at FF 7.4 ps, slew slack -38.5 ps, 52 slew and 0 capacitance violations

Leakage at SS fell by 27%. The first attempt at 5999ead swapped nothing:
its floor on the slew slack allowed no change at all, and a round's RVT
driver of ``net5546`` moved that miss by a fraction of a picosecond. Commit
06964cd judges drivers by the slew at their loads and allows an existing
miss to move by 1 ps but adds none.

Its sign-off ran with the slew miss in ``signoff/pending``::

   SIGNOFF OPEN amboseli_dpd_leakage (not signed off): 27 passed; open: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: cells_added=0 cells_removed=0 cells_resized=19023 cells_moved=0 nets_rerouted=0

=============================  ==================  ==================
figure                         closed block        leakage ECO
=============================  ==================  ==================
setup at SS                    +25.0 ps            +20.1 ps
hold at FF                     +6.9 ps             +6.8 ps
RVT, LVT, SLVT                 63.0, 16.4, 20.6%   81.5, 5.5, 13.0%
leakage at TT                  0.92 mW             0.81 mW
power at TT, workload          84.1 mW             82.7 mW
IR drop, VDD                   0.70%               0.67%
=============================  ==================  ==================

Project checks and hand-off
---------------------------

``make checks`` passed on the closure layout (four-state, scan shift through
16 chains of 8,431 registers, targets), and ``make check-scan check-targets``
with ``TARGETS_ECO=1`` on the leakage layout (RVT 81.5%, SLVT 13.0%).
``make handoff`` wrote the views of the leakage layout in 6 minutes. The
fast model's clock-to-output delay of ``dac_tdata[0]`` is 267 ps at the
smallest load against 453 ps in the slow model, so each corner's model has
its own delays.

CI
--

``.ci/run`` in a fresh clone of commit 5ad5ad3, with an empty ``HOME`` and
``NUM_CORES=6``, ended ``ci: 5 passed, 0 failed`` in 24 minutes. The
floorplan check in it passes on the new placement.

Split of the slew net, unfinished
---------------------------------

A scratch script on a copy of the closure database split ``net5546`` into
three groups of loads by x, each behind a ``BUFx10`` at its centroid
(``insert_buffer -load_pins``), between ``global_route -start_incremental``
and ``-end_incremental``, and legalised them (7 cells moved, their wires and
the split nets' wires destroyed). The incremental global route passed.
``detailed_route`` then walked the whole die again: its first pass took 27
minutes at up to 31 GB and ended with 757 violations, against 19,495 in the
full run. It had not converged when the session's results were recorded, so
nothing of it is in the flow. The script is not committed.

Not run
-------

- The deck's other 320 windows of 10 um. Two runs of the flow's deck over
  the whole die were stopped after 45 and 35 minutes, still in the front-end
  rules, to free memory for routing.
- A fanout limit in the flow, and with it a layout without the slew miss.
