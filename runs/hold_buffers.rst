Hold buffers of the closed layout
=================================

The closure ECO's layout built by ``make signoff`` at commit 117ca6a
(``build/flow/results/asap7/amboseli_dpd/eco/6_final.odb``) contains 8,573
hold buffers, 625.3 um2 or 4.7% of the standard cell area. The flow's
repair names each one ``hold<N>``: 8,569 are ``BUFx2_ASAP7_75t_R`` and 4
are ``BUFx6f_ASAP7_75t_R``. The 4,416 names found in the clock tree stage's
database (``hold9026`` to ``hold13441``) match the 4,416 buffers that its
log reports, and the other 4,157 match the log of the repair after global
routing. Each buffer was traced forward through buffers and inverters to
the pins that it serves, and backward to the register or input port that
starts its path. Where a buffer drives a gate, the endpoints behind the gate
were taken instead.

``scripts/hold_buffers.tcl`` writes the census. It reads the fast corner's
Liberty, the flow's extraction of the routed layout
(``base/6_final.spef``, since the closure ECO only changed the Vt of a few
cells) and the flow's constraints, which are ``constraints/func.sdc`` with
``scan_en`` left free, so that the functional and the scan shift paths that
the flow repaired are timed in one session. It then times the worst hold
path of every endpoint behind a hold buffer at FF. The run took 2 minutes
at two threads and 1.9 GB. ``tree_hold_names.txt`` lists the ``hold<N>``
instances of ``base/4_cts.odb``, one a line, and the power table is the one
that the sign-off command's power check wrote for this layout.

.. code-block:: sh

   FLOW_HOME=/opt/orfs/flow FLOW_VARS=build/flow/objects/asap7/amboseli_dpd/base/vars.tcl \
   HOLD_DB=build/flow/results/asap7/amboseli_dpd/eco/6_final.odb \
   HOLD_SPEF=build/flow/results/asap7/amboseli_dpd/base/6_final.spef \
   HOLD_TREE_NAMES=tree_hold_names.txt \
   HOLD_POWER_TABLE=build/signoff/amboseli_dpd_solo/power/instances.tsv \
   HOLD_DIR=holdbuf PROJECT_DIR=$PWD \
   openroad -exit -no_init -threads 2 scripts/hold_buffers.tcl

Buffers by endpoint
-------------------

No hold buffer drives an output port. A chain of several hold buffers
counts once for each buffer, so a group has more buffers than endpoints
wherever one endpoint needed more than one.

======================================================  =======  =========  ===========  =========
group                                                   buffers  clock      after        endpoints
                                                                 tree       global
                                                                            routing
======================================================  =======  =========  ===========  =========
scan shift hop, register to ``SI``                        5,422      2,060        3,362      4,409
``scan_in`` port to the first ``SI`` of a chain              14          6            8          7
input port to register ``D``                              1,865      1,500          365      1,115
register to register ``D``                                  192        123           69        514
one net to both ``D`` and ``SI`` pins                       301        145          156        758
clock gate enables                                           66         41           25        271
``scan_en`` tree                                              3          2            1      8,484
table memories (``wdata_in`` 247, ``waddr_in`` 50,          343        245           98        468
``raddr_in`` 37, ``wmask_in`` 5, ``wen_in`` 4)
capture memories (``wd_in`` 268, ``addr_in`` 99)            367        294           73        169
total                                                     8,573      4,416        4,157
======================================================  =======  =========  ===========  =========

By input port, the buffers on paths from ``tbus_in`` number 1,406 (5.5 for
each of the 256 bits of the first through-bus stage), ``car0`` and ``car1``
223, ``lb_tdata`` and ``lb_tvalid`` 154 and ``ring_in`` 146. The scan shift
hops are spread over every unit:

=====================  =======  =========
unit                   buffers  endpoints
=====================  =======  =========
``u_event_unit``           922        643
``u_ring_registers``       870        676
``u_predistorter``         818        659
``u_delay``                630        595
``u_through_bus``          428        421
``u_event_bridge``         338        295
``u_rotator0``             254        167
``u_nco1``                 234        194
``u_rotator1``             229        175
``u_nco0``                 194        171
``u_table``                148        114
eleven others              357        299
=====================  =======  =========

Scan shift hops
---------------

Every scan hop runs from the previous register's ``QN`` straight to ``SI``,
with nothing but the hold buffers between them. The table gives the 4,397
hops timed at FF. The clock arrivals are those of the hold check, with the
early derate on the launch and the late derate on the capture. The
reconvergence credit removes the derate on the clock path that both share,
and what is left is the effective skew. The slack without the buffers is
the slack less the delay that the path's hold buffers add, wire included.
It is an estimate, because the layout was not timed with them removed.

====================================================  ======  ======  ======  ======
figure (ps)                                           min     median  90%     max
====================================================  ======  ======  ======  ======
capture less launch clock arrival                     -1.9    26.6    32.2    60.3
reconvergence credit                                  0.0     19.4    27.2    30.4
effective skew                                        -5.2    6.0     24.6    60.3
clock to ``QN`` and wire, without the buffers         23.3    30.0    34.7    59.7
library hold time at ``SI``                           -1.7    5.2     5.8     8.7
hold slack as routed                                  8.9     27.9    31.6    46.2
hold slack without the buffers (estimate)             -36.0   11.3    15.6    22.1
====================================================  ======  ======  ======  ======

Without their buffers 3,753 of the hops (85%) would still meet hold at FF
with the 8 ps uncertainty: 1,223 by 0 to 10 ps, 2,512 by 10 to 18 ps and 18
by more. Those buffers exist because the repair keeps 10 ps of hold slack
after the clock tree and 18 ps after global routing above the uncertainty
(see the specification, Timing closure). The other 644 hops, with 1,483
buffers, fail without them. All but one of them have an effective skew of
15 ps or more, and 565 get less than 10 ps of reconvergence credit, because
their two registers part near the root of the tree, typically one on the
ungated ``core_clk_regs`` tree and one behind a clock gate. Of all the
hops, 649 have an effective skew of 20 ps or more. The scan stitcher orders registers by location before the
tree is built, so it cannot keep a hop within one branch. A cross-branch
hop of ``u_event_unit`` with four buffers:

.. code-block:: text

   175.24 ^ u_event_unit.count[20]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   204.48 v u_event_unit.count[20]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   253.50 v u_event_unit.u_kind[3].match[13]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   182.75 ^ u_event_unit.u_kind[3].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   225.54 ^ u_event_unit.u_kind[3].match[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     8.00   clock uncertainty
    -3.27   clock reconvergence pessimism
     6.25   library hold time
    16.98   slack (MET)

Input ports
-----------

The second group is the inputs. The functional constraints
(``constraints/func.sdc``) time every input from a minimum of 0 ps after the
clock arrival at the register nearest the mean. OpenSTA gives no reconvergence
credit between that reference register's clock path and the capturing
register's, so the 5% derates of both clock paths, about 200 ps each at
FF, count in full. On the 420 register ``D`` pins that inputs reach, the
capture less launch clock arrival is 16.3 to 42.5 ps (median 28.2), with no
credit, against a port to register path of 12.9 ps (median). Without their
buffers these endpoints would miss hold by 27.8 ps (median) and 43.2 ps at
worst. The first through-bus stage with six buffers:

.. code-block:: text

   182.36 ^ u_datapath.u_delay.history[504]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   182.36 v input external delay
   182.86 v tbus_in[1] (in)
   261.49 v u_through_bus.north_stage[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   217.53 ^ u_through_bus.north_stage[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     8.00   clock uncertainty
     0.00   clock reconvergence pessimism
     5.22   library hold time
    30.74   slack (MET)

The table memories' write data is captured on each table's write clock
buffer, 63 to 79 ps after the ring registers that launch it as timed, with
no reconvergence credit, against the memory view's hold time of 50 ps. That group rests on the typical-only
memory view, so it is an estimate.

Cause
-----

The largest group, the scan shift hops, is not a clock tree or constraint
fault. Each hop is a bare ``QN`` to ``SI`` connection of about 30 ps, and
most of its buffers serve the repair margins above the sign-off
requirement. A smaller part, 644 hops with 1,483 buffers, follows from
stitching by location across branches of the tree. The input group is a
constraint effect. A minimum input delay of 0 ps at the mean arrival,
derated on a clock path with no reconvergence credit, asks for about 45 ps
of delay on a 13 ps path.

Nothing in the flow was changed. The changes that would follow, with their
expected effect, are these:

- Order each chain within one clock gate and tree branch where the location
  order allows, which needs the stitcher to know the gating groups before
  the tree. The 649 hops with 20 ps or more of effective skew would then
  behave like the others, which would remove most of the 1,483 buffers on
  hops that fail without them (estimate).
- Repair after global routing to 14 ps instead of 18 ps, the sign-off
  floor of 6 ps plus the 8 ps that detailed routing has taken. By the
  slack without buffers, about 1,500 scan hop buffers would go. This
  spends the 4 ps that the margin keeps beyond that sum.
- Give the inputs a minimum delay that stands for the driving register's
  clock to output and wire at FF. With 60 ps, 413 of the 420 input
  endpoints would meet the 18 ps margin without buffers, about 1,950
  buffers. This changes the port budgets of both modes' constraints and
  the integration notes (Views), so it goes through the design review.

Area and power
--------------

==================================  ===============  ===================  =======
figure                              hold buffers     block                share
==================================  ===============  ===================  =======
area by the Liberty (um2)           625.3            13,408.1 cells       4.66%
power at TT on the workload (mW)    1.80             70.1 simulated       2.57%
internal power (mW)                 1.24             47.97                2.59%
switching power (mW)                0.56             21.21                2.64%
leakage at TT (mW)                  0.0008           0.915                0.08%
==================================  ===============  ===================  =======

The power comes from the instance table of the sign-off command's power
check of this layout. The block's 84.1 mW includes the 14 mW that the
specification adds for the memories, and the hold buffers are 2.1% of it.
The leakage share is small because every hold buffer is RVT. The cell area
leaves out taps, fill and decaps, and the ASAP7 Liberty areas equal the
placed footprints.

Not checked
-----------

- The shift mode's own constraints (``constraints/shift.sdc``) were not
  run. The scan hops were timed with the flow's constraints, whose hold
  checks differ only in the port budgets.
- Hold was timed at FF only, on the flow's extraction. The worst slack of
  the endpoints behind hold buffers is +8.9 ps (``u_event_bridge.mirror_hold[114]``
  at ``SI``), against the sign-off command's +6.4 ps on all endpoints.
- The slack without buffers is an estimate by subtraction. None of the
  three changes above was tried.
- Endpoints that no hold buffer serves were not timed.
