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
(``3_place.odb`` of commit f364cb2), since no input of synthesis,
floorplan or placement changed, at 12 threads like every flow run.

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
