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

Hold margin at 042d74e
----------------------

The cell ECO then chose its Vt swaps from the timing instead of by name.
Every LVT or SLVT register and buffer on a path under 5 ps of hold at FF goes
to RVT where all its paths keep 100 ps of setup at SS. One round swapped nine
cells, the two above among them, and a second round found none left to swap::

   [INFO FLW-0981] round 1: u_datapath.u_predistorter.cross_taps[77]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, on a path of 1.1 ps
   [INFO FLW-0981] round 1: input21 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, on a path of 3.2 ps
   [INFO FLW-0987] after: worst hold at FF 3.1 ps, worst setup at SS 37.3 ps

`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` on the same build rebuilt
the closure stage and ran the whole sign-off (49 minutes, beside a CI run)
and the project's checks. It renewed ``runs/signoff.csv``::

   SIGNOFF PASS amboseli_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FOURSTATE PASS: no control output unknown after either reset (seed 1)
   SCAN PASS: 16 chains shift from scan_in to scan_out, 8431 registers
   TARGETS PASS: build/flow/results/asap7/amboseli_dpd/eco/6_final.odb

Sign-off's worst hold at FF rose from +1.1 ps to +1.9 ps, in both modes. It
is now a scan input path (``scan_in[2]`` to ``match[28]/SI``), on which the
ECO found no cell to swap. The other figures are those of the
table above, except hold at TT (+9.2 ps) and the control mutants (18 of 20).

Not checked: DRC ran on the windows that the command samples on a die of
this size, not on the whole die. The worst hold slack at FF is 1.9 ps, a
thin margin for a block that a top level will time flat. ``make signoff`` as
one command has run from a clean checkout only at ebc66d4. The runs at 1e3e3eb and 042d74e reused that build, and
rebuilt only the closure stage, whose inputs had changed. CI (`.ci/run` in a
fresh clone of 1e3e3eb with an empty ``HOME``) passed 5 of 5 steps.
