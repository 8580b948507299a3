Sign-off from a clean checkout
==============================

The clock slew and scan port misses of ``signoff_closure.rst`` were moved
into the flow itself (commit ebc66d4). After the tree, each table's write
clock hangs on a ``BUFx8`` of its own beside the table
(``flow/table_clocks.tcl``), where the three had shared one ring leaf 56 um
long. The stitcher gives every scan port without one a buffer beside its pin,
and the flow's design repairs aim 20% below the slew limit
(``SLEW_MARGIN``). On the post-tree database of the earlier run the table
write-enable registers went from 528 ps to 56 ps of slew at SS.

Clean checkout at ebc66d4
-------------------------

`make signoff NUM_CORES=12` ran in a fresh clone with an empty build folder.
Synthesis to the routed database took 2 hours (detailed routing 80 minutes,
37 GB at peak, 0 violations after a stubborn-tile pass), the closure stage 12
minutes and the whole sign-off 34 minutes::

   SIGNOFF FAIL amboseli_dpd (not signed off): 24 passed; failed: structure, slack, clocks, electrical

Clock slew at TT fell from 441.5 ps to 47.8 ps, data slew at FF from 471 ps
to 296 ps, and every port has a buffer, so clocks and electrical failed only
on their stale rows in ``signoff/pending`` ("nothing fails under the pending
row ... remove the row"). Two misses were new::

   fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], scan_in[10], ...
   fail hold/func/FF: -0.001055 ns (at least 0), u_datapath.capture_sample[17]$_DFF_P_/QN to u_capture_pd.u_ram/wd_in[17]; 1 of 17310 endpoints miss

The stitcher joined each scan input to its new buffer by a net named
``scan_in_N_port``. The database was right, but the netlist writer joins an
input port only to a net of the port's own name, so the written netlist left
the buffers' inputs undriven. The hold miss is one path into the capture
memory, which needs 50 ps of hold. The flow's own final report had a worst
hold slack of -2.3 ps, so the 10 ps margin of its hold repair at global route
was lost in detailed routing.
The project's checks were not reached, because the recipe stopped at the
command's failure.

Closure fixes at 1e3e3eb
------------------------

The closure stage now runs a cell ECO (``flow/eco_cells.tcl``) after the grid
ECO. It names every port's net after the port and moves the register and the
buffer on the memory path from LVT to RVT. The footprints are the same, so
the routing is unchanged. By the flow's extraction:

==============================================  =========  =========
path                                            before     after
==============================================  =========  =========
hold at FF to ``u_capture_pd.u_ram/wd_in[17]``  -1.1 ps    +11.4 ps
hold at FF to ``product_i[26]/SI``              +1.6 ps    +9.1 ps
setup at SS to ``wd_in[17]``                    +658.5 ps  +611.6 ps
worst hold at FF                                -1.1 ps    +1.1 ps
==============================================  =========  =========

``make signoff`` also runs the project's checks now when the command fails.
The rows of ``signoff/pending`` were removed.

Whole sign-off at 1e3e3eb
-------------------------

`signoff run signoff/amboseli_dpd.toml -j 12 --record` on the closure
layout, with the stages before it reused from the clean checkout's build,
took 38 minutes and renewed ``runs/signoff.csv``::

   SIGNOFF PASS amboseli_dpd

Every check passed, with none pending. The bench included the new
``full_scale`` run (``mutants_survivors.rst``).

=====================================  ==================================
figure                                 value
=====================================  ==================================
setup slack, func, SS / TT / FF        +37.3 / +225.7 / +271.5 ps
hold slack, func, SS / TT / FF         +12.4 / +7.7 / +1.1 ps
setup slack, shift, SS                 +701.9 ps
port register window, core_clk, SS     24.3 ps (47 ps allowed)
port register window, ring_clk, SS     98.6 ps (400 ps allowed)
clock latency and skew, SS             328 ps, 119 ps
clock slew at TT                       47.8 ps (60 ps allowed)
power at TT, workload                  82.5 mW (30.0 mW memories, 8.1 mW clock, 0.9 mW leakage)
static IR drop                         0.58% (4.1 mV) on VDD, 0.48% on VSS
DRC, router, LVS                       0 markers judged, 0 violations, pass
cells                                  92,275 synthesised, 98,441 placed, 57.1% utilisation
line and branch coverage               99.4% / 99.0%
mutants, all / control                 28 of 30 / 17 of 20
=====================================  ==================================

`make checks` on the same layout then passed: four-state (no control output
unknown after either reset), scan shift (16 chains, 8,431 registers, every
chain shifts from ``scan_in`` to ``scan_out``) and targets (SLVT 21.5%, LVT
16.6%, RVT 61.9%, no signal net above M7).

Not checked: DRC ran on the windows that the command samples on a die of
this size, not on the whole die. The worst hold slack at FF is 1.1 ps, a
thin margin for a block that a top level will time flat. ``make signoff`` as one command has run from a clean checkout
only at ebc66d4. The run at 1e3e3eb reused that build, and its closure stage
was rebuilt by ``make closure``.
