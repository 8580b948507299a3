# Amboseli-DPD

Amboseli-DPD is the forward-link predistorter and Doppler precompensator of a
satellite hub modulator, hardened as one flat ASAP7 macro, `amboseli_dpd`.
Two carrier streams are rotated to their offsets by Doppler-tracking
oscillators, summed, delayed by one fractional-delay interpolator and
predistorted by a three-tap memory-polynomial lookup-table predistorter, at
one complex sample per cycle on a 1.0625 GHz core clock. A capture unit and a
sign correlator measure the loop, and a register ring on its own 125 MHz clock
carries configuration, timed tracker updates and capture readout.

![placed layout, registers coloured by unit](runs/layout.png)

The picture shows the placed database of the run in
`runs/place_plain_abc.rst`: the capture memories along the north and south
edges, the three table memories in one row in the middle of the band, and the
registers of each unit (oscillators blue, rotators cyan, interpolator green,
table address yellow, predistorter red, ring and events pink, through-bus
purple). Unnamed logic is grey.

## Status

The figures below come from commit 6ec369a (RTL of 62fc9d2, flow of
81b888f) and the runs named beside them. The block is not signed off. The
current RTL has been placed and given its clock tree at 941 ps with every
setup and hold endpoint met on placement parasitics, and globally routed with
no overflow. An earlier RTL was taken
through global routing, and its detailed routing
stopped at the table memories' pins (DRT-0255), so no routed database, GDS or
whole sign-off run exists yet, and the layout, extracted timing, power, IR
drop, DRC and LVS checks of the sign-off command have not been run.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 sample per cycle, 1,062.5 MS/s | 1 sample per cycle | bench, `workload` |
| latency, carrier to DAC | at most 26 cycles, fixed | 23 cycles in every run | bench, every run |
| bit-exact against the model | every DAC word | 9 of 9 runs | `signoff run --only bench` |
| core clock at SS | 941 ps | +68 ps worst slack placed, ideal clocks | `runs/place_plain_abc.rst` |
| core clock after the tree | 941 ps | met at SS after repair, placement parasitics | `runs/cts_plain_abc.rst` |
| hold | met at FF | met with a 10 ps margin after repair (4,765 buffers), placement parasitics | `runs/cts_plain_abc.rst` |
| coverage | 90% of lines and branches | pass | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 | pass | `signoff run --only mutants` |
| cells | about 50,000 planned, 100,000 ceiling | 92,280 synthesised, 95,574 placed | `runs/place_plain_abc.rst` |
| outline | about 1.6:1 at 53% | 240.3 x 151.2 um die, 238.1 x 149.0 um core, 54.3% | `runs/place_plain_abc.rst` |
| scan | 16 chains, one domain each | 14 of 521 or 522 on `core_clk`, 566 and 567 on `ring_clk`, 8,431 registers, shift simulation passes | `make check-scan` on the placed database |
| four-state outputs after reset | none unknown | none | `make check-fourstate` |
| Vt mix | SLVT at most 35%; RVT at least 30% after the leakage ECO | SLVT 22.8%, LVT 16.1%, RVT 61.1% placed | `make check-targets` on the placed database |
| IR drop, DRC, LVS, power | per the limits | not run | |

## Open

- The shift mode and the port register window after the tree, and timing
  with extracted parasitics, on the current RTL.
- Detailed routing. On the earlier RTL it stopped with DRT-0255 on the table
  memories' pins and needed 32 GB. Routing, GDS and the whole sign-off run in
  both modes (`make signoff`) follow it.
- The through-bus's second register stage is not yet held at the south pins.
- A late event's exact slot within its allowed window is not checked by the
  testbench, because the arrival count is not visible at the pins; one mutant
  of the event unit (`lead_match` stuck at 1) survives for that reason.
- The leakage ECO (`make eco`) has run only on trial databases.
- RTL freeze and the outline that follows from it.
- Cells: the synthesised block is 85% over the plan's estimate of 50,000,
  because of its 36 multipliers (`runs/first_synthesis.rst`).

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface (ports, registers, conflicts), design review |
| `rtl/` | the RTL, one module per file |
| `models/` | the project's behavioural models of the two kit memories |
| `model/` | reference model and the generator of the test cases |
| `tb/` | the self-checking testbench |
| `tests/cases/` | test inputs and expected outputs written by `model/cases.py` |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | ORFS configuration and the project's Tcl for each stage |
| `scripts/` | scan shift simulation, four-state simulation, targets, layout picture |
| `signoff/` | sign-off configuration and the specification's locked limits |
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
`make route`, `make final` (GDS), `make eco`, `make checks` (four-state, scan
shift and targets), and `make signoff`, which rebuilds everything from a clean
checkout to GDS and runs the whole sign-off and the project's own checks.
Build output goes to `build/`.
