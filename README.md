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

The picture shows the layout of `runs/signoff_rebuild.rst`: the
capture memories along the north and south edges, the three table memories in
one row in the middle of the band, and the registers of each unit
(oscillators blue, rotators cyan, interpolator green, table address yellow,
predistorter red, ring and events pink, through-bus purple, its first stage
near the north pins and its second along the south edge). Unnamed logic is
grey. `runs/layout_routed.png` shows the routing on M3 to M7 of the same
layout.

## Status

The RTL is frozen at commit b4e6dc9, and the outline follows from its
netlist at 53% starting utilisation and 1.6:1 (`doc/specification.rst`,
Floorplan). The block is not signed off at the current commit. `make
signoff`, from a clean checkout through the closure stage and on to the
leakage ECO (`runs/signoff_rebuild.rst`), gave 26 passing checks on the
closed block and one miss: the slew at the far loads of one 113-load net in
`u_nco0`, 358.5 ps at FF against the Liberty limit of 320 ps. It stands in
`signoff/pending`, so the leakage ECO's sign-off, whose every other check
passes, ended SIGNOFF OPEN. The project's own checks pass on both
layouts. The last SIGNOFF PASS was on the layout of commit 042d74e
(`runs/signoff_pass.rst`), which kept 1.9 ps of hold at FF and had no leakage
ECO.

The figures below come from that rebuild: the flow of commit f6451fe, built
from a clean checkout, its sign-off at commit 5999ead, whose flow inputs are
the same, and the leakage ECO of commit 06964cd. Later commits change
documents only. The design has one level, so the flat timing of the sign-off
command is the block's sign-off timing and no separate flat timing script is
needed.

| target | specification | measured, closed block | run |
|---|---|---|---|
| throughput | 1 sample per cycle, 1,062.5 MS/s | 1 sample per cycle, 1,062.7 MS/s | sign-off, goals |
| latency, carrier to DAC | at most 26 cycles, fixed | 23 cycles in every run | sign-off, bench |
| bit-exact against the model | every DAC word | 10 of 10 runs, RTL and both netlists | sign-off, bench and gatesim |
| core clock at SS | 941 ps | +25.0 ps worst setup slack, extracted, 0 failing endpoints | sign-off, slack |
| hold | met at every corner | +6.9 ps at FF, +15.5 ps at TT, +20.2 ps at SS, both modes | sign-off, slack |
| port register window | 47 ps on `core_clk` | 21.8 ps at SS | sign-off, clocks |
| clock slew at TT | at most 60 ps | 48.9 ps | sign-off, clocks |
| data slew | the Liberty limit, 320 ps | 358.5 ps at FF on one net, open | sign-off, electrical |
| IR drop | at most 3% per rail, 4 mW and 2 mW per memory | 0.70% (4.9 mV) on VDD, 0.57% on VSS, fed at the 33 VDD and 36 VSS pins on M9 | sign-off, ir |
| power | reported | 84.1 mW at TT on the workload, 30.0 mW of it the memories, 0.92 mW leakage | sign-off, power |
| DRC | no class beyond a stock block's | none, on the 80 of 400 windows that the command samples | sign-off, drc |
| LVS, routing | clean | pass, 0 router violations | sign-off, lvs and routing |
| coverage | 90% of lines and branches | 99.4% and 99.0% | sign-off, coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off, mutants |
| cells | about 50,000 planned, 100,000 ceiling | 92,275 synthesised, 102,887 placed | sign-off, size and placement |
| outline | about 1.6:1 at 53% | 243.432 x 152.82 um die, 241.272 x 150.66 um core (53.0% at the start, 58.1% placed) | sign-off, placement |
| scan | 16 chains, one domain each | 14 of 521 or 522 on `core_clk`, 566 and 567 on `ring_clk`, 8,431 registers, shift simulation passes | `make check-scan` |
| four-state outputs after reset | none unknown | none, after either reset | `make check-fourstate` |
| Vt mix | SLVT at most 35% | SLVT 20.6%, LVT 16.4%, RVT 63.0% | `make check-targets` |

The leakage ECO (`make leakage`) moved 19,023 cells to RVT on the routed
closure layout, with no cell moved and no wire changed, which the sign-off
configuration `signoff/amboseli_dpd_leakage.toml` holds by its `[frozen]`
table:

| target | specification | measured, after the leakage ECO | run |
|---|---|---|---|
| Vt mix | SLVT at most 35%, RVT at least 30% | RVT 81.5%, LVT 5.5%, SLVT 13.0% | `make check-targets` with `TARGETS_ECO=1` |
| timing met | as the closed block | +20.1 ps setup at SS, +6.8 ps hold at FF | sign-off, slack |
| leakage | the chip's budget for eight instances | 0.81 mW at TT (0.92 mW before), 1.77 mW at SS by the flow (2.43 mW before) | sign-off, power, and `flow/leakage_eco.tcl` |
| power | reported | 82.7 mW at TT on the workload | sign-off, power |
| layout held | only Vt changes | 19,023 cells resized, none added, removed or moved, no net rerouted | sign-off, frozen |

## Open

- One net misses the slew limit: `net5546` in `u_nco0`, a BUFx10 driving 113
  AO21 gates, at 358.5 ps at FF and 341.2 ps at SS against 320 ps. The
  flow's repair after global routing underestimates the wire's resistance on
  a net of that fanout. A fanout limit in the flow's constraints, which would
  split such nets before routing, has not been run. A routed split of the net
  on the closure database was tried and had not converged (757 violations
  after the router's first pass over the whole die, `runs/signoff_rebuild.rst`).
- DRC ran on 80 of the 400 windows of 10 um that the sign-off command
  samples on a die of this size. The other windows have not been checked.
  Two runs of the flow's deck over the whole die were stopped after 45 and
  35 minutes, both still in the front-end rules (line 186 of 561), to free
  memory for routing.
- `make signoff` has not run as one command from a clean checkout at the
  current commit. Its flow ran from a clean checkout at f6451fe, its sign-off
  at 5999ead and its leakage ECO at 06964cd, in the same build folder.
- The leakage ECO keeps 20 ps of setup at SS, and its round above 80 ps of
  slack was undone after ten steps of giving back. Cells with less slack
  stay LVT or SLVT.
- The rtl equivalence check rests on 20,000 random cycles for 63 of its
  26,238 compare points, all in the interpolator's products.
- The memories have typical timing views only, so every path through them is
  an estimate at SS and FF.
- The hand-off SPEF comes from the flow's one set of extraction rules, and
  the Liberty models have not been compared with the block's flat timing.
- Four mutants of the command's draw survive the testbench. They change no
  behaviour that the specification defines at the pins
  (`runs/mutants_survivors.rst`).
- Cells: the synthesised block is 85% over the plan's estimate of 50,000,
  because of its 36 multipliers (`runs/first_synthesis.rst`). The hold
  repair after global routing added 4,265 buffers.
- `make check-targets` also reports port skew and layers, which the sign-off
  command measures. They stay as reports.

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
| `signoff/` | sign-off configurations of the closed block and the leakage ECO, their shared settings, the specification's locked limits and the pending list |
| `runs/` | runs table and records |

## Building and testing

The tools are those of the machine image: Yosys, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the sign-off command `signoff`, which the project
needs and does not contain.

The test command, which CI runs through `.ci/run`:

    make ci

It writes the test cases, runs `signoff run --only lock,design,bench,coverage,mutants`,
the four-state simulation, the flow through global placement with its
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
clean checkout through the leakage ECO, runs the whole sign-off on the closed
block (`signoff/amboseli_dpd.toml`) and on the leakage ECO
(`signoff/amboseli_dpd_leakage.toml`), the project's own checks on both
layouts, and the hand-off views (`SIGNOFF_ARGS=--record` writes
`runs/signoff.csv`). On this machine's 15 cores the flow runs at 12 threads
and takes about three hours to the routed database, of which global routing
with its hold repair is 54 minutes and detailed routing 79 minutes at 34 GB.
The closure stage takes 3 minutes, the leakage ECO 21, each sign-off run
about 35 and the hand-off views 6. Build output goes to `build/`.

`signoff/amboseli_dpd.toml` reads the closure stage's layout and
`signoff/amboseli_dpd_leakage.toml` the leakage ECO's, with a `[frozen]`
table that holds it to the closure layout. Both take their settings from
`signoff/design.toml`. An earlier database can be judged while working, for
example
`signoff run signoff/amboseli_dpd.toml -D variant=base -D stage=5_1_grt --only placement,grid --out build/so-grt`.
