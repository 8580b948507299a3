Hold recovery
=============

Release 1.0 carried 8,573 hold buffers on its closure layout, 625 um2 and
1.80 mW at TT (``hold_buffers.rst``). Most of them served the repair
margins rather than the sign-off floor, and 644 scan hops failed without
their buffers because the stitcher had joined registers of different tree
branches. Two changes address this on the same RTL, outline, constraints and
limits:

- The chains are stitched again in tree order once the clock tree is built
  (``flow/scan_order.tcl``, sourced by ``flow/cts_post.tcl`` before hold
  repair).
- Each stage's hold repair margin comes from what the next stage was
  measured to take (``scripts/hold_loss``): 12 ps after the tree (was 10),
  13 ps after global routing (was 18). The closure stage repairs what
  detailed routing leaves under 6 ps.

The run restarted from the placed database of the release 1.0 build
(``3_place.odb`` of commit f364cb2), at 12 threads like every flow run, so
its grid has the capture memory stacks of release 1.0. A clean checkout of
commit 0e34dfa, whose grid has the taller M4 enclosures of those stacks
(``drc_full_die.rst``), built the same placement, instance for instance,
the same 2,512 and 286 hold buffers and the same global routing guides
(``route.guide``, byte for byte). Its detailed routing was killed by the
kernel for memory after 19 minutes, while the record run's sign-off and a
leakage ECO ran beside it, and was not started again.

Scan order
----------

The stitcher orders registers by location in bands of 5.4 um after global
placement, before the tree exists. Once the tree is built, each domain is
walked again from its clock port down the tree: at each net, its own
registers nearest first from where the walk stands, then each child subtree
in order of the nearest centroid. A synchroniser's second stage follows its
first, and the walk is cut into 14 chains on ``core_clk`` and 2 on
``ring_clk`` at the same lengths as before (521 or 522, 566 and 567). The
repair buffers that placement strung between a chain's port buffer and its
old end register, 72 of them, are removed with their nets, and repair after
global routing buffers the new ends' wires.

On the tree of this run the walk takes 2 s. The hops' Manhattan length grew
from 17.0 mm to 20.6 mm (mean 2.0 to 2.4 um, 52 to 92 hops over 20 um),
which is 0.9% of the block's wire length. ``make check-scan`` on the tree
stage's database shifted through all 16 chains::

   SCAN PASS: 16 chains shift from scan_in to scan_out, 8431 registers

Repair margins
--------------

``scripts/hold_loss/endpoint_slack.tcl`` times the hold slack at FF of every
endpoint of one database on the estimate that a stage's repair sees, and
``compare.py`` takes the loss, earlier slack less later slack, endpoint by
endpoint. On the layout of commit 117ca6a (the same as release 1.0):

.. code-block:: sh

   FLOW_HOME=/opt/orfs/flow FLOW_VARS=build/flow/objects/asap7/amboseli_dpd/base/vars.tcl \
   PROJECT_DIR=$PWD SLACK_DB=build/flow/results/asap7/amboseli_dpd/base/5_1_grt.odb \
   SLACK_PARASITICS=global_route SLACK_OUT=global_route.txt \
   openroad -exit -no_splash -threads 3 scripts/hold_loss/endpoint_slack.tcl
   python3 scripts/hold_loss/compare.py global_route.txt spef.txt

Global routing estimate to the flow's extraction after detailed routing,
the 5,054 endpoints within 25 ps of the hold floor (ps):

=====================  =========  ======  =====  =====  =====  ======  =====
group                  endpoints  median  90%    95%    99%    99.9%   worst
=====================  =========  ======  =====  =====  =====  ======  =====
all                    5,054      0.78    2.32   3.76   7.16   11.11   13.84
scan input             3,941      0.79    2.14   3.56   7.10   11.51   13.83
register ``D``         993        0.72    2.42   3.24   7.00   8.42    8.42
memory and gate pins   120        0.03    5.70   7.26   10.67  13.84   13.84
=====================  =========  ======  =====  =====  =====  ======  =====

Placement estimate after the tree to the global routing estimate, the 4,861
endpoints with 20 to 40 ps after the tree, which the repair after global
routing did not touch (ps, negative where global routing gave slack):

=====================  =========  ======  =====  =====  =====  ======  =====
group                  endpoints  median  90%    95%    99%    99.9%   worst
=====================  =========  ======  =====  =====  =====  ======  =====
all                    4,861      -0.73   0.72   1.46   3.49   8.28    9.29
scan input             2,823      -0.65   0.35   1.14   3.00   7.93    8.43
register ``D``         1,862      -0.94   0.88   1.62   3.21   5.46    5.52
memory and gate pins   176        -11.75  3.78   4.19   9.12   9.29    9.29
=====================  =========  ======  =====  =====  =====  ======  =====

The margin after global routing is the 6 ps floor plus the 99% loss, 13 ps.
The 1% that lose more are left to the closure stage, which can swap their
cells to RVT without touching a wire. The margin after the tree is that
margin less the median gain, 12 ps. Each database is timed with the
constraints that its stage wrote. The global routing estimate was made by
routing the saved database again without ``pin_access``, and its worst hold,
13.30 ps, is the 13.2 ps that the flow's own stage reported, within 0.1 ps.

Layout
------

Both changes were judged at global routing before detailed routing started:

==========================================  ===============  ===============
figure                                      release 1.0      tree order
==========================================  ===============  ===============
endpoints under the margin after the tree   2,640 (10 ps)    1,084 (12 ps)
hold buffers after the tree                 4,416            2,512
endpoints under the margin at global route  4,365 (18 ps)    320 (13 ps)
hold buffers at global route                4,157            286
hold repair time at global route            2,831 s          183 s
worst setup at global route (flow, SS)      +6.4 ps          +11.7 ps
detailed routing                            92 min, 0        84 min, 0
                                            violations       violations
==========================================  ===============  ===============

After detailed routing the flow's extraction gave a worst hold at FF of
+1.7 ps (1.0: +2.7 ps) and setup at SS of +49.1 ps (1.0: +43.5 ps). The
closure stage moved four cells to RVT in its first round, the registers
``u_datapath.u_address.address_register[12]``,
``u_datapath.capture_sample[18]`` and ``u_capture_control.lb_complete`` and
the buffer ``place6508``, and left the worst hold at FF at +6.0 ps with setup
unchanged::

   [INFO FLW-0987] before: worst hold at FF 1.7 ps, worst setup at SS 49.1 ps
   [INFO FLW-0987] after: worst hold at FF 6.0 ps, worst setup at SS 49.1 ps

Hold buffers
------------

``scripts/hold_buffers.tcl`` on the closure layout, as for release 1.0
(``hold_buffers.rst``), counts 2,798 hold buffers (2,789 ``BUFx2`` and 9
``BUFx6f``, all RVT), 204.6 um2 or 1.58% of the standard cell area. By
endpoint group:

==============================================  =========  =====  ======  ==========
group                                           release    tree   after   after
                                                1.0        order  the     global
                                                                  tree    routing
==============================================  =========  =====  ======  ==========
scan shift hop, register to ``SI``              5,422      160    113     47
``scan_in`` port to the first ``SI``            14         17     14      3
input port to register ``D``                    1,865      1,683  1,537   146
register to register ``D``, shared ``D`` and    493        269    254     15
``SI`` nets included
clock gate enables                              66         56     43      13
``scan_en`` tree                                3          3      3       0
table memories                                  343        304    255     49
capture memories                                367        306    293     13
total                                           8,573      2,798  2,512   286
==============================================  =========  =====  ======  ==========

The input group is now the largest, 1,286 of its buffers on the 256 bits
of the first through-bus stage (``u_through_bus.north_stage``). It follows
from the port budgets, a minimum input delay of 0 ps at the mean clock
arrival with no reconvergence credit between the reference register's
clock path and the capture register's, which this release leaves as they
are.

Scan hops
---------

``scripts/scan_hops.tcl`` times every hop of both closure layouts at FF,
8,415 in each, and ``scan_hops_table.py`` tabulates them. The effective skew
is the capture less the launch clock arrival, less the reconvergence credit.
The slack without the buffers subtracts the delay that the hop's hold
buffers add, each with the wire ahead of it, and is an estimate.

=============================================  ==========================  ==========================
figure (ps)                                    release 1.0                 tree order
                                               min, median, 90%, max       min, median, 90%, max
=============================================  ==========================  ==========================
capture less launch clock arrival              -5.2, 26.6, 29.7, 60.3      -39.1, 26.7, 28.4, 57.9
reconvergence credit                           0.0, 23.1, 27.6, 30.4       0.0, 26.2, 27.9, 30.3
effective skew                                 -11.2, 2.6, 18.5, 60.3      -39.1, 0.3, 1.4, 41.1
hold buffer delay                              0.0, 14.2, 25.7, 82.2       0.0, 0.0, 0.0, 40.5
hold slack as routed                           8.9, 24.9, 32.5, 78.1       10.3, 19.5, 31.7, 103.4
hold slack without the buffers (estimate)      -36.0, 15.6, 26.8, 78.1     -13.8, 19.3, 31.7, 103.4
=============================================  ==========================  ==========================

==============================================  ===========  ==========
hops                                            release 1.0  tree order
==============================================  ===========  ==========
with 20 ps or more of effective skew            748          9
with hold buffers                               4,657        154
that would miss hold without their buffers      728          7
==============================================  ===========  ==========

Eight of the nine hops left with 20 ps or more join registers of two
units, such as ``u_correlator.signs[3]`` to
``u_event_unit.u_kind[3].match[26]``, where the walk passes from one
subtree to the next, and the ninth joins two event words of the ring
registers. The worst of them has 41.1 ps. The hops' median slack fell from 24.9 ps to
19.5 ps, because most of them now carry no buffer and keep the slack that
their own wire and clock-to-output give.

Sign-off of the record run
--------------------------

The sign-off command ran on the closure layout with ``--record`` at 4 jobs
(``make signoff NUM_CORES=4 SIGNOFF_ARGS=--record``, at commit 84d258d for
the configuration and the faults), while a clean checkout's flow ran on the
same machine. Every check passed but one::

   FAIL  rtl          5 of 6 items passed, 6380 s
           fail registers: 231 of 8446 registers' next states differ from the RTL: u_datapath.u_nco1.cosine[0], ...
           note: 7 registers of the RTL have no partner: u_datapath.u_nco0.flush[1], u_datapath.u_delay.digits_7[18], ...
   SIGNOFF FAIL amboseli_dpd (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, record

This is the failure that release 1.0 met twice when two whole runs ran side
by side, with the same 231 registers in ``u_nco1`` and ``u_delay``. The
check's reading of the RTL as written did not finish, and it went on with
the optimised reading, whose registers do not all match the netlist's. The
same check passed on the same RTL, with the same synthesised netlist, in
every run of release 1.0 made alone. Run again alone on the same layout,
after the leakage configuration's run, it passed::

   signoff run signoff/amboseli_dpd.toml -j 12 --only rtl --out build/so-rtl-closed
   PASS  rtl          7 of 7 items passed, 890 s
           note: not a full proof: 59 of 26238 compare points rest on 20000 random cycles (u_datapath.u_delay.g_part[0].t0[14], ...)

The equivalence of the final netlist with the synthesised one passed in the
record run (``equiv``, 6 of 6). The cause inside the command was not looked
into.

The project's checks ran on both layouts after the sign-off runs, with the
hand-off views written again from the leakage ECO's layout:

==============================  ==================================  ================================
check                           closure layout                      leakage ECO layout
==============================  ==================================  ================================
``make check-fourstate``        pass, no control output unknown
``make check-scan``             pass, 16 chains, 8,431 registers    pass, 16 chains, 8,431 registers
``make check-targets``          pass, SLVT 21.76%, RVT 60.68%       pass, RVT 79.73%, SLVT 13.35%
``make check-models``                                               pass, 0 misses in 1,622 checks
                                                                    at each corner
==============================  ==================================  ================================


The record check wrote the run's figures to ``runs/signoff.csv``. Against
release 1.0 (``release.rst``):

=============================  ==================  ==================
figure                         release 1.0         record run
=============================  ==================  ==================
setup at SS                    +43.5 ps            +49.1 ps
hold at FF, TT, SS             +6.4, +15.2, +26.5  +6.0, +16.7, +19.6
port register window at SS     27.6 ps             21.0 ps
clock slew at TT               43.4 ps             43.6 ps
worst data slew                260.2 ps at SS      291.3 ps at SS
IR drop, VDD                   0.63%               0.63%
power at TT, workload          84.1 mW             83.1 mW
leakage at TT                  0.92 mW             0.91 mW
placed cells                   103,148             97,352
cell area                      13,408 um2          12,986 um2
wire length                    414.0 mm            412.8 mm
mutants caught                 28 of 30, 17 of 20  28 of 30, 18 of 20
DRC windows judged             80 of 400           80 of 400
=============================  ==================  ==================

The power falls by 0.96 mW: the combinational power by 1.03 mW, most of it
the hold buffers, while the sequential power rises by 0.08 mW, which the
longer scan hop wires on the registers' outputs account for. The hold
slack at FF, 6.001 ps, is at the floor that the closure stage keeps.

Worst setup path at SS (``timing/func/SS/setup.rpt``, the clock tree's
buffers left out). The launching register's clock arrives 63 ps after the
capturing register's, which lies behind the multiplier's clock gate on a
shorter branch, and its output drives seven loads and a buffer of 14::

   Startpoint: u_datapath.u_predistorter.line[151]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_datapath.u_predistorter.g_tap[0].u_multiply.qq_middle[20]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
        1    9.8717    0.0500    0.0251    0.0251 ^ core_clk (in)
                       0.0201    0.0007    0.3523 ^ u_datapath.u_predistorter.line[151]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        7   13.3451    0.1719    0.1331    0.4854 ^ u_datapath.u_predistorter.line[151]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       14   17.9912    0.1201    0.0856    0.5710 ^ place7062/Y (BUFx2_ASAP7_75t_L)
        2    1.8362    0.0541    0.0648    0.6358 v _136575_/Y (NOR2x1_ASAP7_75t_R)
        2    2.0424    0.0506    0.0394    0.6752 ^ _136576_/Y (NAND2x1_ASAP7_75t_R)
        1    0.9115    0.0159    0.0646    0.7398 v _136593_/Y (XNOR2x2_ASAP7_75t_R)
        2    1.9197    0.0163    0.0274    0.7672 v _136594_/Y (XNOR2x2_ASAP7_75t_SL)
        2    2.3313    0.0239    0.0479    0.8151 v _136608_/Y (MAJx2_ASAP7_75t_R)
        1    0.9585    0.0127    0.0304    0.8455 ^ _136613_/Y (XNOR2x2_ASAP7_75t_SL)
        2    1.9092    0.0164    0.0351    0.8806 v _136614_/Y (XNOR2x2_ASAP7_75t_SL)
        4    2.8125    0.0295    0.0599    0.9405 ^ _136635_/Y (XOR2x2_ASAP7_75t_R)
        4    2.2547    0.0243    0.0412    0.9817 ^ _136876_/Y (AND2x2_ASAP7_75t_R)
        3    1.6469    0.0200    0.0360    1.0177 ^ _136881_/Y (AND2x2_ASAP7_75t_R)
        2    1.1709    0.0164    0.0335    1.0512 ^ _136882_/Y (AND2x2_ASAP7_75t_R)
        1    1.1035    0.0263    0.0405    1.0916 ^ _136901_/Y (AND3x1_ASAP7_75t_R)
        1    1.0330    0.0173    0.0126    1.1042 v _136902_/Y (NOR2x1_ASAP7_75t_SL)
        1    1.4561    0.0146    0.0300    1.1342 ^ _136903_/Y (XNOR2x2_ASAP7_75t_SL)
                       0.0146    0.0004    1.1346 ^ u_datapath.u_predistorter.g_tap[0].u_multiply.qq_middle[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.1346   data arrival time
                                 0.9410    0.9410   clock core_clk (rise edge)
                                 0.0000    0.9410   clock source latency
        1    9.3748    0.0478    0.0217    0.9627 ^ core_clk (in)
        1    1.2042    0.0226    0.0256    1.1049 ^ u_datapath.u_predistorter.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                       0.0157    0.0001    1.2300 ^ u_datapath.u_predistorter.g_tap[0].u_multiply.qq_middle[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0280    1.2020   clock uncertainty
                                 0.0059    1.2080   clock reconvergence pessimism
                                -0.0243    1.1837   library setup time
                                           1.1837   data required time
                                           1.1837   data required time
                                          -1.1346   data arrival time
                                           0.0491   slack (MET)

Worst hold path at FF (``timing/func/FF/hold.rpt``). The capture memory's
typical-only view asks for 50 ps of hold at ``wd_in``, and its clock
arrives 39 ps after the launching register's, so the path carries two hold
buffers. The figure rests on that view and is an estimate::

   Startpoint: u_capture_control.lb_pin_data[26]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_capture_lb.u_ram
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min
        1    9.9238    0.0231    0.0122    0.0122 ^ core_clk (in)
                       0.0110    0.0007    0.1839 ^ u_capture_control.lb_pin_data[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.1140    0.0132    0.0282    0.2120 v u_capture_control.lb_pin_data[26]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6226    0.0051    0.0141    0.2261 v hold10269/Y (BUFx2_ASAP7_75t_R)
        1    0.4624    0.0062    0.0051    0.2312 ^ _153613_/Y (NOR2x1_ASAP7_75t_R)
        1    0.5413    0.0050    0.0112    0.2424 ^ hold10270/Y (BUFx2_ASAP7_75t_R)
        1    9.6131    0.0315    0.0160    0.2584 ^ place6571/Y (BUFx2_ASAP7_75t_L)
                       0.0292    0.0076    0.2660 ^ u_capture_lb.u_ram/wd_in[28] (fakeram7_2048x39)
                                           0.2660   data arrival time
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   10.3679    0.0240    0.0141    0.0141 ^ core_clk (in)
                       0.0278    0.0090    0.2228 ^ u_capture_lb.u_ram/clk (fakeram7_2048x39)
                                 0.0080    0.2308   clock uncertainty
                                -0.0208    0.2100   clock reconvergence pessimism
                                 0.0500    0.2600   library hold time
                                           0.2600   data required time
                                           0.2600   data required time
                                          -0.2660   data arrival time
                                           0.0060   slack (MET)

The leakage configuration ran alone afterwards at 12 jobs on the leakage
ECO's layout of commit d60812e (18,545 cells to RVT, 25 give-back steps a
round), with ``--record``::

   PASS  frozen       26 of 26 items passed, 570 s
   PASS  rtl          7 of 7 items passed, 2336 s
   SIGNOFF PASS amboseli_dpd_leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================  =====================  ====================
figure, leakage ECO            release 1.0            record run
=============================  =====================  ====================
cells to RVT                   17,535                 18,545
setup at SS                    +20.2 ps               +20.1 ps
hold at FF, TT, SS             +10.9, +15.2, +26.5    +9.0, +19.1, +24.9
power at TT, workload          82.9 mW                81.8 mW
leakage at TT                  0.83 mW                0.81 mW
leakage at SS by the flow      1.85 mW                1.76 mW
IR drop, VDD                   0.60%                  0.61%
=============================  =====================  ====================

Worst setup path at SS of the leakage layout. The ECO swaps cells to RVT
until 20 ps of setup is left, so this path sits at its floor::

   Startpoint: u_datapath.u_delay.whole[11]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_datapath.u_delay.g_part[0].c2[19]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
        1    9.8717    0.0500    0.0251    0.0251 ^ core_clk (in)
                       0.0189    0.0003    0.3394 ^ u_datapath.u_delay.whole[11]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       15   12.8994    0.1659    0.1311    0.4705 ^ u_datapath.u_delay.whole[11]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
       16   13.6726    0.0447    0.0700    0.5405 ^ place7577/Y (BUFx5_ASAP7_75t_L)
        1    0.5933    0.0227    0.0232    0.5637 v _103915_/Y (NOR2x1_ASAP7_75t_R)
        1    0.6578    0.0147    0.0369    0.6006 v _103916_/Y (AO21x1_ASAP7_75t_R)
        1    0.6018    0.0174    0.0306    0.6312 v _103917_/Y (AND2x2_ASAP7_75t_R)
        2    1.8975    0.0208    0.0430    0.6742 v _103919_/Y (OA21x2_ASAP7_75t_R)
        5    3.6309    0.0513    0.0262    0.7004 ^ _103921_/Y (OAI21x1_ASAP7_75t_SL)
       10   12.3656    0.0711    0.0468    0.7472 ^ _103923_/Y (AND2x2_ASAP7_75t_SL)
        2    1.6400    0.0201    0.0762    0.8234 v _108607_/Y (XNOR2x2_ASAP7_75t_R)
        2    1.9272    0.0219    0.0476    0.8711 v _108620_/Y (XNOR2x2_ASAP7_75t_R)
        3    2.2150    0.0254    0.0354    0.9065 v _108621_/Y (OR3x1_ASAP7_75t_SL)
        1    0.6363    0.0115    0.0362    0.9427 v _108623_/Y (AND2x2_ASAP7_75t_R)
        3    3.5749    0.0306    0.0508    0.9934 v _108637_/Y (MAJx2_ASAP7_75t_R)
        1    0.9209    0.0172    0.0410    1.0344 v _108948_/Y (AO21x1_ASAP7_75t_R)
        2    1.9482    0.0219    0.0490    1.0834 v _108949_/Y (MAJx2_ASAP7_75t_R)
        2    1.8851    0.0190    0.0392    1.1226 v _108950_/Y (OA31x2_ASAP7_75t_L)
        1    0.5774    0.0235    0.0117    1.1342 ^ _108958_/Y (OAI21x1_ASAP7_75t_SL)
        1    2.3213    0.0318    0.0293    1.1635 ^ _108959_/Y (AO221x1_ASAP7_75t_SL)
        1    0.6293    0.0120    0.0347    1.1982 v _108960_/Y (XNOR2x2_ASAP7_75t_SL)
                       0.0120    0.0000    1.1982 v u_datapath.u_delay.g_part[0].c2[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.1982   data arrival time
                                 0.9410    0.9410   clock core_clk (rise edge)
                                 0.0000    0.9410   clock source latency
        1    9.3748    0.0478    0.0217    0.9627 ^ core_clk (in)
                       0.0160    0.0002    1.2361 ^ u_datapath.u_delay.g_part[0].c2[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0280    1.2081   clock uncertainty
                                 0.0287    1.2368   clock reconvergence pessimism
                                -0.0185    1.2183   library setup time
                                           1.2183   data required time
                                           1.2183   data required time
                                          -1.1982   data arrival time
                                           0.0201   slack (MET)

Worst hold path at FF of the leakage layout, the same capture memory pin as
on the closure layout, 3 ps better since the ECO moved the buffer
``place6571`` on it to RVT::

   Startpoint: u_capture_control.lb_pin_data[26]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_capture_lb.u_ram
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min
        1    9.9238    0.0231    0.0122    0.0122 ^ core_clk (in)
                       0.0109    0.0007    0.1838 ^ u_capture_control.lb_pin_data[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.1140    0.0132    0.0281    0.2120 v u_capture_control.lb_pin_data[26]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6226    0.0051    0.0141    0.2261 v hold10269/Y (BUFx2_ASAP7_75t_R)
        1    0.4624    0.0062    0.0051    0.2312 ^ _153613_/Y (NOR2x1_ASAP7_75t_R)
        1    0.5095    0.0049    0.0112    0.2423 ^ hold10270/Y (BUFx2_ASAP7_75t_R)
        1    9.6131    0.0356    0.0190    0.2614 ^ place6571/Y (BUFx2_ASAP7_75t_R)
                       0.0317    0.0076    0.2690 ^ u_capture_lb.u_ram/wd_in[28] (fakeram7_2048x39)
                                           0.2690   data arrival time
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   10.3679    0.0240    0.0141    0.0141 ^ core_clk (in)
                       0.0277    0.0090    0.2228 ^ u_capture_lb.u_ram/clk (fakeram7_2048x39)
                                 0.0080    0.2308   clock uncertainty
                                -0.0208    0.2099   clock reconvergence pessimism
                                 0.0500    0.2599   library hold time
                                           0.2599   data required time
                                           0.2599   data required time
                                          -0.2690   data arrival time
                                           0.0090   slack (MET)

The leakage ECO's layout of the record run, drawn by the scripts of
``make picture`` (``scripts/picture``), equals byte for byte the picture
of release 1.1's release run, ``layout.png`` (``release_1_1.rst``).
