# Amboseli-DPD

Amboseli-DPD is the forward-link predistorter and Doppler precompensator of a
satellite hub modulator, hardened as one flat ASAP7 macro, `amboseli_dpd`.
Two carrier streams are rotated to their offsets by Doppler-tracking
oscillators, summed, delayed by one fractional-delay interpolator and
predistorted by a three-tap memory-polynomial lookup-table predistorter, at
one complex sample per cycle on a 1.0625 GHz core clock. A capture unit and a
sign correlator measure the loop, and a register ring on its own 125 MHz clock
carries configuration, timed tracker updates and capture readout.

![routed layout, registers coloured by unit](runs/layout.png)

The picture shows the leakage ECO's layout of the release run of release
1.2 (`runs/release_1_2.rst`; the record run's picture is the same byte for
byte), as `make picture` draws it: the
capture memories along the north and south edges, the three table memories in
one row in the middle of the band, and the registers of each unit
(oscillators blue, rotators cyan, interpolator green, table address yellow,
predistorter red, ring and events pink, through-bus purple, its first stage
near the north pins and its second along the south edge), and the spare cell
clusters black on their grid. Unnamed logic is grey. `runs/layout_routed.png` shows the routing on M3 to M7 of the same
layout.

## Status

Release 1.2 is the current release. Each release is named by the commit of
its release run, and an earlier release is built by checking out its commit:

| release | commit | release run record | what changed |
|---|---|---|---|
| 1.0 | f364cb2 | `runs/release.rst` | the first signed-off block |
| 1.1 | 01db1c0 | `runs/release_1_1.rst` | scan chains in clock tree order, hold margins from measured loss, hold buffers and power recovered, M4.W.3 kept clear on the capture memories' grids |
| 1.2 | 8c4134c | `runs/release_1_2.rst` | spare cells for metal-only fixes, hold repair with the kit's delay cell, the flow's DRC deck over the whole die |

Release 1.3, metal revision 1 of release 1.2's leakage layout, is in
progress and has no release run. It adds writes to DROPS that clear its
ring domain counts and a REVISION register at 0x0007, and brings the
leakage layout's worst data slew at SS under 300 ps, with 23 spare cells and
the metal and via layers up to M6 only. Its RTL, model, case and document
changes are `eco/revision_1.patch`, applied by make to a copy in
`build/eco/`; its gates are `eco/revision_1.eco`, bound to spare cells and
routed by `make revision` (`flow/revision_eco.tcl`) on the base that
`make check-base` holds to `eco/base_1_2.fingerprint`; its sign-off
configuration is `signoff/amboseli_dpd_revision.toml`. In the working
build of commit ce17d1c, a rebuild of release 1.2 from this checkout
equalled the fingerprint, and the revision's sign-off passed 28 checks
with setup +20.2 ps at SS, hold +9.3 ps at FF, a worst data slew of
287.6 ps at SS and 81.91 mW at TT, the base's figures but for the slew,
and failed routing and DRC on 17 corner-to-corner spacing pairs on M2 and
M3. Keep-out areas at 12 of them leave 5; the whole sign-off of that
layout passed the same 28 checks with the same figures
(`runs/revision_1.rst`).
`runs/layout_revision.png` (`make picture-revision`) shows that layout with
the 23 spare cells that it uses ringed in orange, over the ring registers
in the south-west of the band. The figures of the rest of this README are
release 1.2's.

The RTL is frozen at commit b4e6dc9, and the outline follows from its
netlist at 53% starting utilisation and 1.6:1 (`doc/specification.rst`,
Floorplan). Release 1.2 keeps that RTL, outline, constraints, locked limits
and testbench. It adds 73 clusters of spare cells for fixes in the metal
layers only (1,404 LVT cells, 165.4 um2, 1.4% of the standard cell area),
fixed before global placement, supplied and tied off, with their registers
clocked on the leaves of the tree once it is built (`doc/specification.rst`,
Spare cells, and `runs/spare_cells.rst`). Hold repair may use the kit's
delay cell `HB4xp67` (RVT), which brings the hold cells from 2,798 to
1,284. `make drc-deck` runs the flow's own DRC deck over the whole die,
the latch-up rule included (`runs/drc_full_die.rst`).

In a fresh clone of commit 8c4134c with an empty build folder,
`make signoff SIGNOFF_ARGS=--release`, alone on the machine at 12 threads,
built the layout from synthesis through the closure stage and the leakage
ECO, wrote the hand-off views and ran the sign-off command on both
configurations, one after the other, with the faults of the project's own
checks and the comparison with `runs/signoff.csv`, then the project's checks
on both layouts, the spare cell check and the model check, in 2 h 8 min
(`runs/release_1_2.rst`). The sign-off command ended

    SIGNOFF PASS amboseli_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS amboseli_dpd_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the four-state simulation, the scan shift simulation, the targets and
the spare cell check on both layouts and `make check-models` passed.
The lock check compared the locked limits and testbench and passed in both,
the faults check caught all six faults of the project's own checks, and the
record check found every recorded figure within its bar of
`runs/signoff.csv`. The layout's cells and places are the record run's
(`runs/spare_cells.rst`), with the same global routing guides, but detailed
routing gave 881,756 vias against 882,475 and the leakage ECO moved fewer
cells, so the figures below are the release run's own.
The figures of this README come from that release run at commit 8c4134c,
unless a row names another run; later commits change documents and add
`scripts/gds_same.py`, a GDS comparison used in the run record. Release
1.1's release run is described in `runs/release_1_1.rst`.
`make ci` through `.ci/run`, in a fresh clone of commit 69e12f5 (the
release's flow inputs, with the release run's documents) with an empty
HOME, ended `ci: 5 passed, 0 failed` in 11 min 48 s. With the revision's
design and bench checks added, it ended `ci: 6 passed, 0 failed` in
11 min 34 s in a fresh clone of commit c46b000 with an empty HOME.

The targets of release 1.2, from its release run, against the release run
of 1.1 (`runs/release_1_1.rst`):

| target of release 1.2 | release 1.1 | release 1.2 | run |
|---|---|---|---|
| spare cells in both final layouts where the plan put them, supplied, tied, open | none | 1,404 in 73 clusters, every register within 21.8 um (limit 25 um), map equal to the record run's | `make check-spares` |
| hold cells on the closure layout, at most 2,938 (1.1 + 5%) | 2,798 `BUFx2`, 204.6 um2 | 1,284 (1,267 `HB4xp67`), 130.5 um2 | count of the repair's `hold` cells |
| power at TT, closed block, within 1% of 83.1 mW | 83.1 mW | 82.86 mW (-0.3%) | sign-off, power |
| power at TT after the leakage ECO, within 1% of 81.8 mW | 81.8 mW | 81.91 mW (+0.1%) | sign-off, power |
| setup at SS, closed block and leakage ECO | +49.1, +20.1 ps | +22.2, +20.2 ps | sign-off, slack |
| hold at FF, at least 6 ps, closed block and leakage ECO | +6.0, +9.0 ps | +8.1, +9.3 ps | sign-off, slack |
| port register window at SS, at most 47 ps | 21.0 ps | 32.3 ps | sign-off, clocks |
| clock slew at TT, at most 60 ps | 43.6 ps | 42.8 ps | sign-off, clocks |
| data slew at SS, at most 320 ps, closed block and leakage ECO | 291.3 ps | 248.1, 315.9 ps | sign-off, electrical |
| IR drop, at most 3% | 0.63% | 0.62% | sign-off, ir |
| placed cells | 97,352 | 97,218 | sign-off, placement |
| outline and RTL | 243.432 x 152.82 um, b4e6dc9 | unchanged | sign-off, placement and design |
| Vt mix: SLVT at most 35% closed, RVT at least 30% after the ECO | SLVT 21.8%, RVT 79.7% | SLVT 21.8%, RVT 73.7% | `make check-targets` |
| DRC over the whole die by the flow's deck, no rule outside the stock list | not run | every part over all 37,201 um2 of the release run's leakage layout: `ACTIVE.LUP.1` no marker, 15 front-end and back-end rules broken, all in the stock list | `make drc-deck` (`runs/drc_full_die.rst`) |

The placed cells fall by 134: the 1,404 spare cells and 1,514 fewer hold
cells, with the rest in repair and tap cells. The closed block's power
falls by 0.28 mW with fewer hold cells toggling; the spare registers are
clocked on the leaves of their neighbours. Setup at SS keeps 22.2 ps
where 1.1 kept 49.1 ps, because global routing's repair ended nearer zero
on this placement. The leakage ECO moved 14,096 cells to RVT (18,545 in
1.1, 18,132 in the record run): its round above 100 ps ended at 19.9 ps of
setup, under its 20 ps floor, and was undone, and the ECO stops at the first
round it undoes. Leakage at TT after the ECO is therefore 0.846 mW against
0.811 mW in 1.1, and power 0.11 mW higher, within the 1% of the target. The
spare cells keep their LVT.

The targets of release 1.1, from its release run, against the release run
of 1.0 (`runs/release.rst`):

| target of release 1.1 | release 1.0 | release 1.1 | run |
|---|---|---|---|
| hold buffers on the closure layout, at most 5,700 | 8,573 (625 um2) | 2,798 (205 um2) | `scripts/hold_buffers.tcl` |
| scan hops with 20 ps or more of effective skew | 748 of 8,415 | 9 of 8,415 | `scripts/scan_hops.tcl` |
| placed cells, fewer by at least the 5,775 buffers removed | 103,148 | 97,352 (5,796 fewer) | sign-off, placement |
| power at TT on the workload, closed block, below 84.1 mW | 84.1 mW | 83.1 mW | sign-off, power |
| power at TT after the leakage ECO, below 82.9 mW | 82.9 mW | 81.8 mW | sign-off, power |
| leakage at TT after the leakage ECO | 0.83 mW | 0.81 mW | sign-off, power |
| setup at SS, closed block and leakage ECO | +43.5, +20.2 ps | +49.1, +20.1 ps | sign-off, slack |
| hold at FF, at least 6 ps, closed block and leakage ECO | +6.4, +10.9 ps | +6.0, +9.0 ps | sign-off, slack |
| port register window at SS, at most 47 ps | 27.6 ps | 21.0 ps | sign-off, clocks |
| clock slew at TT, at most 60 ps | 43.4 ps | 43.6 ps | sign-off, clocks |
| data slew, at most 320 ps | 260.2 ps | 291.3 ps | sign-off, electrical |
| IR drop on VDD, at most 3% | 0.63% | 0.63% | sign-off, ir |
| Vt mix: SLVT at most 35% closed, RVT at least 30% after the ECO | SLVT 20.5%, RVT 79.9% | SLVT 21.8%, RVT 79.7% | `make check-targets` |
| outline and RTL | 243.432 x 152.82 um, b4e6dc9 | unchanged | sign-off, placement and design |

The closed block's power falls by 0.96 mW, 1.03 mW of combinational power
less 0.08 mW more sequential power on the longer scan hop wires. The
release run's layout equals the record run's (`runs/hold_recovery.rst`) in
cells and signal wiring, and differs only in the capture memories' grid
stacks; every recorded figure equals the record's as printed.

The figures below come from the release run of release 1.2 (commit
8c4134c, `runs/release_1_2.rst`). The design has
one level, so the flat timing of the sign-off command is the block's
sign-off timing and no separate flat timing script is needed. Figures on
paths through the memories, and the power and IR drop, rest on the
memories' typical-only views and are estimates; routing, DRC and LVS at the
capture memories' pins rest on the project's abstract of that memory.

| target | specification | measured, closed block | run |
|---|---|---|---|
| throughput | 1 sample per cycle, 1,062.5 MS/s | 1 sample per cycle, 1,062.7 MS/s | sign-off, goals |
| latency, carrier to DAC | at most 26 cycles, fixed | 23 cycles in every run | sign-off, bench |
| bit-exact against the model | every DAC word | 10 of 10 runs, RTL and both netlists | sign-off, bench and gatesim |
| core clock at SS | 941 ps | +22.2 ps worst setup slack, extracted, 0 failing endpoints | sign-off, slack |
| hold | met at every corner | +8.1 ps at FF, +11.6 ps at TT, +14.7 ps at SS, both modes | sign-off, slack |
| port register window | 47 ps on `core_clk` | 32.3 ps at SS | sign-off, clocks |
| clock slew at TT | at most 60 ps | 42.8 ps | sign-off, clocks |
| data slew | the Liberty limit, 320 ps | 248.1 ps at SS | sign-off, electrical |
| IR drop | at most 3% per rail, 4 mW and 2 mW per memory | 0.62% (4.4 mV) on VSS, 0.59% on VDD, fed at the 33 VDD and 36 VSS pins on M9 | sign-off, ir |
| power | reported | 82.9 mW at TT on the workload, 30.0 mW of it the memories, 0.92 mW leakage | sign-off, power |
| DRC | no class beyond a stock block's | none, on the 80 of 400 windows that the command samples; the flow's deck over the whole die: stock rules only, no latch-up marker (`runs/drc_full_die.rst`) | sign-off, drc |
| LVS, routing | clean | pass, 0 router violations | sign-off, lvs and routing |
| coverage | 90% of lines and branches | 99.4% and 99.0% | sign-off, coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20, mutants 15 and 93 proved equivalent | sign-off, mutants |
| cells | about 92,000 synthesised and 97,000 placed at M = 3, 100,000 ceiling after synthesis | 92,275 synthesised, 97,218 placed, 1,404 of them spare cells | sign-off, size and placement |
| outline | about 1.6:1 at 53% | 243.432 x 152.82 um die, 241.272 x 150.66 um core (53.4% at the start with the spare cells, 57.2% placed) | sign-off, placement |
| scan | 16 chains, one domain each | 14 of 521 or 522 on `core_clk`, 566 and 567 on `ring_clk`, 8,431 registers, shift simulation passes | `make check-scan` |
| four-state outputs after reset | none unknown | none, after either reset | `make check-fourstate` |
| Vt mix | SLVT at most 35% | SLVT 21.8%, LVT 19.0%, RVT 59.2% | `make check-targets` |

The leakage ECO (`make leakage`) moved 14,096 cells to RVT on the routed
closure layout, with no cell moved and no wire changed, which the sign-off
configuration `signoff/amboseli_dpd_leakage.toml` holds by its `[frozen]`
table:

| target | specification | measured, after the leakage ECO | run |
|---|---|---|---|
| Vt mix | SLVT at most 35%, RVT at least 30% | RVT 73.7%, LVT 10.1%, SLVT 16.2% | `make check-targets` with `TARGETS_ECO=1` |
| timing met | as the closed block | +20.2 ps setup at SS, +9.3 ps hold at FF | sign-off, slack |
| leakage | the chip's budget for eight instances | 0.85 mW at TT (0.92 mW before), 1.98 mW at SS by the flow (2.43 mW before) | sign-off, power, and `flow/leakage_eco.tcl` |
| power | reported | 81.9 mW at TT on the workload | sign-off, power |
| layout held | only Vt changes | 14,096 cells resized, none added, removed or moved, no net rerouted | sign-off, frozen |

## Hand-off

`make handoff` writes the views of the leakage ECO's layout to
`build/handoff/`: GDS, LEF, final netlist, SPEF, SDC for `func` and `shift`,
a Liberty model and a min library for SS and for FF, the Vt-mix report, the
spare cell map, and the capture memory abstract that the layout is routed to. Each corner's
views are written in a session of their own. The models carry the latest
clock-to-output arrival at each output, and the min libraries the earliest,
so a top level reads the model for setup and the min library for hold.
`make check-models` times both against the hand-off netlist and SPEF at
every port, with a zero budget. In the release run of 1.2 they agreed within
0.01 ps in 1,622 checks at each corner (`runs/release_1_2.rst`); with the late
model read for hold as well, the check fails with 373 misses, the worst
92.76 ps at FF (`runs/model_check.rst`, at commit 5a992a4).
`doc/integration.rst` gives the outline, pins, memory assumption, clock
insertion delays, port budgets, supply, resets, scan, the spare cells and how
a metal-only fix uses them, the leakage ECO, and power and leakage for one
and eight instances.

## The project's own checks

Each own check has a fault in `signoff/amboseli_dpd.toml` that the sign-off
command plants in a copy of the project, and on which the check must fail
with the message given:

| check | fault | message |
|---|---|---|
| `make check-scan` | a register taken off its chain in the closure netlist | registers are on no chain |
| `make check-fourstate` | `dac_tvalid` without its reset, in the RTL | unknown control outputs after reset |
| `make check-floorplan` | a capture memory turned in the placed database | has its pins on the north edge |
| `make check-targets` | every RVT cell moved to SLVT (release only) | above 35% |
| `make check-models` | the slow models copied over the fast (release only) | FLW-0953 model at fast |
| `make check-spares` | a spare register moved two sites in the closure layout | spare_b00_sdfh_0 lies at |

The release run of release 1.2 caught all six in 360 s
(`runs/release_1_2.rst`).

## Open

- The rtl check of the sign-off command fails when a whole run shares the
  machine with another flow or sign-off run: its reading of the RTL as
  written does not finish, and the optimised reading that it falls back on
  leaves 231 registers of `u_nco1` and `u_delay` unmatched
  (`runs/signoff_fanout.rst`, `runs/hold_recovery.rst`). Every run made
  alone passed it, the release runs of 1.0 and 1.1 included. The cause
  inside the command has not been found; its logs were read, its code was
  not. Whole runs are made one at a time, alone on the machine.
- DRC: the sign-off command judges 80 of the die's 400 windows of 10 um
  in a run, with 0 violations on both layouts of the 1.2 release run.
  For release 1.2, `make drc-deck` ran every part of the flow's deck over
  the whole die of the release run's leakage layout, `ACTIVE.LUP.1` in 24
  windows with its 30 um margin: no latch-up marker, and no rule broken
  outside the command's stock list (`runs/drc_full_die.rst`). The deck's
  `OFFGRID` block stays switched off in the deck itself, and the deck
  reads the memories as their abstracts.
- The capture memories are routed to the project's abstract of
  `fakeram7_2048x39`, with its pins on M5 along its long edge. The kit's
  own view, turned, with pin escapes drawn by the flow, failed pin access
  (DRT-0073, `runs/capture_kit_view.rst`). The block therefore needs that
  memory with the abstract's pins, which the specification (Floorplan) and
  the integration notes state as an assumption.
- The memories have typical timing views only, so every path through them
  is an estimate at SS and FF. The worst hold path at FF of the release
  run ends at a capture memory's data pin.
- The hand-off SPEF comes from the flow's one set of extraction rules.
- The rtl equivalence check proved 8,400 of 8,457 registers and compared
  the other 57, all in the interpolator's products, in 64 random runs of
  20,000 cycles (`runs/signoff_fanout.rst`). In the release run of
  release 1.2 it proved 8,399 in both configurations and left 58 compare
  points to the random runs.
- Four mutants of the command's draw survive the testbench: 5, 8, 91 and
  106 change no behaviour that the specification defines at the pins
  (`runs/mutants_survivors.rst`). Mutant 93 is equivalent, as the reasoning
  and a proof on the correlator alone show; the command proved it so in
  both configurations of the 1.1 and 1.2 release runs, while its proof on
  the whole design reached its time limit in some earlier runs. The 1.2
  release run also proved mutant 15 (`rtl/resync_control.v:56`) equivalent;
  that proof was not examined by hand.
- The leakage ECO keeps 20 ps of setup at SS. Cells with less slack stay
  LVT or SLVT. It undoes a round whose give-back steps end under that
  floor and then stops, so in the 1.2 release run its round above 100 ps
  (19.9 ps) ended it at 14,096 cells, where the record run went on to its
  round above 40 ps with 18,132; the later rounds were not tried.
- Hold cells left: 1,284 on the closure layout of the 1.2 release run
  (2,798 in 1.1, 1,683 of them on input ports then). Most follow from the
  port budgets, a minimum input delay of 0 ps at the mean clock arrival,
  which this release keeps.
- The worst data slew at SS of the leakage layout of the 1.2 release run
  is 315.9 ps at `_163467_/A2`, 4.1 ps under the Liberty limit, on a net
  whose driver the leakage ECO moved to RVT (313.6 ps on an OR3x1 net of 18
  loads in the record run). The ECO guards against slew misses only: its log
  shows the slew slack falling from 71.9 ps to 4.1 ps in its first round, and it keeps
  no floor on it as it does the 20 ps on setup.
  The net of release 1.1's 291.3 ps was not named, since that layout was
  not rebuilt (`runs/spare_cells.rst`).
- The spare cells' control area comes from a placement without them; a fix
  that needs more than a cluster's cells takes those of the clusters
  around it.
- The closure stage repairs hold at FF only up to its 6 ps floor, with no
  margin above it. In release 1.1 it ended at 6.001 ps; in the 1.2 release
  run routing left 7.7 ps by the flow's timing (8.1 ps at sign-off) and the
  stage changed nothing.
- No top level has been timed with the block. The block keeps at least
  6 ps of hold slack at FF above the hold uncertainty as a margin for flat
  timing at the top.
- `make check-targets` judges the Vt mix only. The utilisation of the core
  less the macros, and the skew and insertion delay of each clock at SS and
  FF, are reported without a limit.

- Release 1.3: the revision layout has 5 pairs of shapes on M2 within the
  20 nm corner-to-corner spacing, at the pins of `_080476_` and
  `_080521_`, two base nets that the revision reroutes. The detailed router
  keeps its side spacing to the nets that the stage holds as special nets
  but does not check corners against them; keep-out areas cured the other
  12 pairs and block those two nets' pins (`runs/revision_1.rst`). The
  revision's whole-die DRC with the flow's deck and the release run of 1.3
  are not done.
- Rebuilding release 1.2: the clock tree stage's repair writes its six
  rebuffer nets in one of two database orders from run to run at 12
  threads, and detailed routing follows that order
  (`runs/base_repeatability.rst`). `make` therefore runs the stage again,
  up to eight times, until `net8902` comes first, as in release 1.2; the
  rebuild at commit ce17d1c got that order on the first run. The cause
  inside the repair was not found.
- The leakage ECO of release 1.2 keeps no floor on slew. It leaves out a
  cell whose net's slew at the closure layout is above 80% of the limit
  (256 ps), but its slew floor during a round is only "no new violation",
  so its round above 200 ps moved the driver of the `_162825_` net, an
  OR3, to RVT and took the worst slew slack from 71.9 ps to 4.1 ps
  (315.9 ps). It also stops at the first round that it has to undo: the
  round above 100 ps gave back cells in eight steps, from -348.3 ps to
  16.9 ps, and its ninth step, at 19.9 ps, under the 20 ps floor, found no
  cell on a failing path, so the round was undone and the ECO ended at
  14,096 cells to RVT (18,545 in 1.1), and the closed block's setup is
  +22.2 ps against +49.1 ps in 1.1. These figures are from the leakage
  ECO's log of the rebuild at commit ce17d1c, which moved the same 14,096
  cells as the 1.2 release run.
  Both belong to the next change of the base layers; release 1.3 leaves
  the base as built and fixes the slew with a spare buffer.
- In the metal revision the rerouted nets lose their old wires, which reach
  M6, so M4 to M6 and V3 to V5 change where no new wire needs them. The
  stage does not trim a changed net's wire to keep its unchanged part.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface (ports, registers, conflicts), integration notes, design review |
| `rtl/` | the RTL, one module per file |
| `models/` | the project's behavioural models of the two kit memories |
| `model/` | reference model and the generator of the test cases |
| `tb/` | the self-checking testbench |
| `tests/cases/` | test inputs and expected outputs written by `model/cases.py` |
| `constraints/` | SDC for the modes `func` and `shift`, the flow's SDC and the timing models' clocks |
| `flow/` | ORFS configuration and the project's Tcl for each stage |
| `scripts/` | scan shift simulation, four-state simulation, targets, layout picture |
| `signoff/` | sign-off configurations of the closed block and the leakage ECO, their shared settings and the specification's locked limits |
| `runs/` | runs table and records |

## Building and testing

The tools are those of the machine image: Yosys, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the sign-off command `signoff`, which the project
needs and does not contain.

The test command, which CI runs through `.ci/run`:

    make ci

It writes the test cases, runs `signoff run --only lock,design,bench,coverage,mutants`,
the four-state simulation, the design and bench checks of metal revision 1
on the patched copy, the flow through global placement with its
constraint and floorplan checks, and `signoff run --early` on the placed
database. It ends with a line `ci: N passed, N failed`.

Other targets: `make cases`, `make synth`, `make place`, `make cts`,
`make grt`, `make route`, `make final` (GDS of the flow), `make closure` (the
scripted cell ECO on the routed database, `flow/eco_cells.tcl`, with its own
GDS), `make leakage` (the leakage ECO on the closure layout,
`flow/leakage_eco.tcl`, with its own GDS), `make handoff` (the hand-off views
of the leakage ECO's layout in `build/handoff/`, described in
`doc/integration.rst`), `make checks` (four-state, scan shift and targets on
the closure layout), and `make signoff`, which rebuilds everything from a
clean checkout through the leakage ECO, writes the hand-off views, runs the
whole sign-off on the closed block (`signoff/amboseli_dpd.toml`) and then on
the leakage ECO (`signoff/amboseli_dpd_leakage.toml`), one at a time, and the
project's own checks on both layouts and `make check-models`, which times the
hand-off Liberty models against the hand-off netlist and SPEF.
`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, and
`SIGNOFF_ARGS=--release` runs the release bars and the release faults and
compares the figures with that record. `make picture` draws the README's
pictures from the hand-off layout. `make drc-deck DRC_GDS=...` runs the
flow's own DRC deck over a whole GDS in windows (`scripts/drc.mk`). On this
machine's 15 cores the flow runs at 12 threads. In the release run of
release 1.2, synthesis to placement took 10 minutes, the clock tree 4,
global routing with its hold repair 6 and detailed routing 37, at up to
33 GB, so no second flow or whole sign-off run fits beside detailed routing.
The final report and GDS took 6 minutes, the closure stage 2, the leakage
ECO 7, the hand-off views 4, the sign-off runs 25 and 19 with `--release`,
the project's checks 5 and the model check 3, 2 h 8 min in all (3 h 49 min
for release 1.1). Build output
goes to `build/`.
`make drc-deck DRC_AREAS="x0,y0,x1,y1 ..."` checks given areas only.
For metal revision 1: `make check-base` (the rebuilt base against
`eco/base_1_2.fingerprint`), `make eco-copy` (the patched copy in
`build/eco/`), `make eco-cases`, `make eco-function`, `make revision` (the
revision layout and its GDS; `REVISION_BASE` may name a kept copy of
release 1.2's leakage results), `make handoff-revision` (its views in
`build/handoff_revision/`), `make check-revision-spares`, `make check-slew`
(worst data slew at SS against 300 ps) and `make picture-revision`.
`make signoff` runs these after release 1.2's steps and signs off the
revision with `signoff/amboseli_dpd_revision.toml`.

`signoff/amboseli_dpd.toml` reads the closure stage's layout and
`signoff/amboseli_dpd_leakage.toml` the leakage ECO's, with a `[frozen]`
table that holds it to the closure layout. Both take their settings from
`signoff/design.toml`. An earlier database can be judged while working, for
example
`signoff run signoff/amboseli_dpd.toml -D variant=base -D stage=5_1_grt --only placement,grid --out build/so-grt`.
