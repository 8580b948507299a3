Fanout limit and clean-checkout sign-off
========================================

The layout of ``signoff_rebuild.rst`` missed the slew limit on one net only:
a BUFx10 that placement repair had put after the phase XOR of ``u_nco0``
drove 113 AO21 loads, and the far loads saw 358.5 ps at FF after extraction.
Placement repair builds its buffer trees for slew and left such buffers at up
to 119 loads. On that placement 299 nets had more than 32 loads.

Commit 117ca6a sets a fanout limit of 32 in the flow's constraints
(``constraints/flow.sdc``), so that placement repair splits those nets while
cells can still move. Sign-off's constraints carry no fanout limit. Placement
repair then inserted 626 buffers in 304 nets (575 in 296 before), and the
placement had no net over 32 loads.

Clean checkout
--------------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` ran in a fresh clone of
commit 117ca6a with an empty build folder, from synthesis to the hand-off
views, in 3 h 59 min.

=========================  ===========  ============================================
step                       time         note
=========================  ===========  ============================================
synthesis to placement     17 min       626 buffers in 304 nets by placement repair
clock tree                 7 min        4,416 hold buffers at 10 ps
global routing             51 min       4,157 hold buffers at 18 ps, no overflow
detailed routing           68 min       34 GB at peak, 0 violations after 5 passes
final report               7 min
closure stage              9 min        worst hold at FF 2.7 to 6.4 ps, three cells to RVT
leakage ECO                11 min       17,535 cells to RVT
sign-off, closed block     34 min       one fail, a pending row under which nothing fails
sign-off, leakage ECO      stopped      for the same row, after 15 min
project checks             12 min       four-state, scan shift, targets on both layouts
hand-off views             7 min
=========================  ===========  ============================================

Global routing estimated +6.4 ps of setup and +13.2 ps of hold, with no
slew, capacitance or fanout miss. The closed block's sign-off found no slew
miss and failed only on the row of ``signoff/pending`` that listed the old
one::

   FAIL  electrical   13 of 14 items passed, 442 s
           fail pending/slew/*: nothing fails under the pending row amboseli_dpd:electrical:slew/*: remove the row

Commit 0f3c0f3 removes the pending list, and the leakage ECO's sign-off,
which would have failed on the same row, was stopped. Both configurations
were then run on the same layout at commit 0f3c0f3 with ``--record``.

Closed block
------------

::

   SIGNOFF FAIL amboseli_dpd (not signed off): 26 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail registers: 231 of 8446 registers' next states differ from the RTL: u_datapath.u_nco1.cosine[0], u_datapath.u_nco1.cosine[10], u_datapath.u_nco1.cosine[11], u_datapath.u_nco1.cosine[12], u_datapath.u_nco1.cosine[13] and 226 more

Every other check passed, electrical included. The rtl check had passed on
the same netlist and the same RTL in the ``make signoff`` run at 117ca6a:
8,400 of 8,457 registers proved, and the other 57, all in the interpolator's
products, equal in 64 random runs of 20,000 cycles. Between the two commits
no RTL, netlist or constraint changed. The runs at 0f3c0f3 ran two at a time
at 7 jobs each, and the rtl check then also read the RTL in an optimised form
(its log folder holds ``read_slang-optimised`` and ``read_verilog-optimised``,
which the first run's does not), paired 8,446 registers, left 7 of the RTL's
without a partner (among them ``u_datapath.u_nco0.flush[1]`` and
``u_datapath.u_nco1.negate_sine_correction``) and reported the differences
above in ``u_nco1`` and ``u_delay``. The bench runs and the gate-level runs
of the final netlist are bit-exact against the model in all 10 tests. The
cause has not been found. The check's logs were read, its code was not.

The closed block's configuration was then run alone at 0f3c0f3 with 14 jobs,
without ``--record``, and passed in 29 minutes::

   SIGNOFF PASS amboseli_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its rtl check read the RTL only as written, as in the run at 117ca6a, and
proved 8,400 of 8,457 registers, with 0 differences in 64 random runs of
20,000 cycles for the other 57. Its figures equal those recorded by the
paired run, and its mutants check proved mutant 93 equivalent again (18 of
20 in the control draw).

=============================  ================  ================
figure                         rebuild           this run
=============================  ================  ================
setup at SS                    +25.0 ps          +43.5 ps
hold at FF                     +6.9 ps           +6.4 ps
hold at TT, SS                 +15.5, +20.2 ps   +15.2, +26.5 ps
clock slew at TT               48.9 ps           43.4 ps
port register window, SS       21.8 ps           27.6 ps
worst data slew                358.5 ps at FF    260.2 ps at SS
IR drop, VDD and VSS           0.70%, 0.57%      0.63%, 0.52%
power at TT, workload          84.1 mW           84.1 mW
leakage at TT                  0.92 mW           0.92 mW
placed cells                   102,887           103,148
utilisation, placed            58.1%             58.1%
wire length                    412 mm            414 mm
mutants caught                 28 of 30, 18/20   28 of 30, 17/20
DRC windows judged             80 of 400         80 of 400
=============================  ================  ================

The worst data slew is now at a capture register's input
(``u_datapath.capture_sample[29]``). The worst setup path is in the
interpolator on both layouts (``u_delay`` digits into a product register),
and its 18 ps gain came with the new placement. It was not traced further.
Mutant 93 (``rtl/correlator.v:77``), which the command proved equivalent on
the rebuild of the same RTL, was not proved in the runs with the rtl
failure and counted as a survivor there (17 of 20 in the control draw,
against a limit of 14).

Leakage ECO
-----------

``make leakage`` moved 17,535 cells to RVT in rounds above 200, 150 and
120 ps. The round above 100 ps broke the 20 ps floor after ten steps of
giving back and was undone::

   [INFO FLW-0960] before: RVT 62.9%, LVT 16.6%, SLVT 20.5% of 103148 cells; leakage slow 2.427 mW, fast 0.812 mW; setup at SS 43.5 ps, hold at FF 6.4 ps, slew slack 59.8 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0964] after: 17535 cells to RVT; RVT 79.9%, LVT 6.0%, SLVT 14.1% of 103148 cells; leakage slow 1.852 mW, fast 0.759 mW; setup at SS 20.2 ps, hold at FF 10.9 ps, slew slack 40.0 ps, 0 slew and 0 capacitance violations

Its sign-off at 0f3c0f3, side by side with the closed block's first run
there, ended the same way, on the rtl check alone, and was not run again::

   SIGNOFF FAIL amboseli_dpd_leakage (not signed off): 27 passed; failed: rtl; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: cells_added=0 cells_removed=0 cells_resized=17535 cells_moved=0 nets_rerouted=0

=============================  ==================  ==================
figure                         closed block        leakage ECO
=============================  ==================  ==================
setup at SS                    +43.5 ps            +20.2 ps
hold at FF                     +6.4 ps             +10.9 ps
RVT, LVT, SLVT                 62.9, 16.6, 20.5%   79.9, 6.0, 14.1%
leakage at TT                  0.92 mW             0.83 mW
power at TT, workload          84.1 mW             82.9 mW
IR drop, VDD                   0.63%               0.60%
worst data slew                260.2 ps            280.0 ps
=============================  ==================  ==================

Hold at FF rose by 4.5 ps because the RVT cells on short paths are slower.

Project checks and hand-off
---------------------------

``make checks`` passed on the closure layout (no control output unknown
after either reset, 16 chains of 8,431 registers shift, targets with RVT
62.9% and SLVT 20.5%, utilisation 58.1%), and ``make check-scan
check-targets`` with ``TARGETS_ECO=1`` on the leakage layout (RVT 79.9%,
SLVT 14.1%). ``make check-models`` on the hand-off views failed on output
hold only, as on the earlier layout (``model_check.rst``).

Not run
-------

- The deck's other 320 windows of 10 um.
- The leakage ECO's configuration alone at 0f3c0f3.
- ``make signoff`` as one command at commit 0f3c0f3. Its flow inputs are
  those of 117ca6a, and only the pending list, the model check and
  documents changed.
