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

The picture shows the signed-off layout of `runs/signoff_pass.rst`: the
capture memories along the north and south edges, the three table memories in
one row in the middle of the band, and the registers of each unit
(oscillators blue, rotators cyan, interpolator green, table address yellow,
predistorter red, ring and events pink, through-bus purple). Unnamed logic is
grey. `runs/layout_routed.png` shows the routing on M3 to M7 of the same
layout.

## Status

The RTL is frozen at commit b4e6dc9, and the outline follows from its
netlist at 53% starting utilisation and 1.6:1 (`doc/specification.rst`,
Floorplan). The block is signed off: `make signoff` at commit 042d74e gave
SIGNOFF PASS on the closure layout, with every check passing and nothing
pending, and the project's own checks passed on the same layout. The figures
below come from that run (`runs/signoff_pass.rst`). Its stages up to the
routed database were built by `make signoff` from a clean checkout at commit
ebc66d4, whose flow files up to routing are the same, and only the closure
stage was rebuilt at 042d74e. The design has one level, so
the flat timing of the sign-off command is the block's sign-off timing and no
separate flat timing script is needed.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 sample per cycle, 1,062.5 MS/s | 1 sample per cycle, 1,062.7 MS/s | sign-off, goals |
| latency, carrier to DAC | at most 26 cycles, fixed | 23 cycles in every run | sign-off, bench |
| bit-exact against the model | every DAC word | 10 of 10 runs, RTL and both netlists | sign-off, bench and gatesim |
| core clock at SS | 941 ps | +37.3 ps worst setup slack, extracted, 0 failing endpoints | sign-off, slack |
| hold | met at every corner | func +1.9 ps at FF, shift +1.9 ps at FF | sign-off, slack |
| port register window | 47 ps on `core_clk` | 24.3 ps at SS | sign-off, clocks |
| clock slew at TT | at most 60 ps | 47.8 ps | sign-off, clocks |
| IR drop | at most 3% per rail, 4 mW and 2 mW per memory | 0.58% (4.1 mV) on VDD, 0.48% on VSS, fed at the 33 VDD and 36 VSS pins on M9 | sign-off, ir |
| power | reported | 82.5 mW at TT on the workload, 30.0 mW of it the memories | sign-off, power |
| DRC | no class beyond a stock block's | none, on the windows that the command samples | sign-off, drc |
| LVS, routing | clean | pass, 0 router violations | sign-off, lvs and routing |
| coverage | 90% of lines and branches | 99.4% and 99.0% | sign-off, coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off, mutants |
| cells | about 50,000 planned, 100,000 ceiling | 92,275 synthesised, 98,441 placed | sign-off, size and placement |
| outline | about 1.6:1 at 53% | 243.432 x 152.82 um die, 241.272 x 150.66 um core (53.0% at the start, 57.1% placed) | sign-off, placement |
| scan | 16 chains, one domain each | 14 of 521 or 522 on `core_clk`, 566 and 567 on `ring_clk`, 8,431 registers, shift simulation passes | `make check-scan` on the closure layout |
| four-state outputs after reset | none unknown | none, after either reset | `make check-fourstate` |
| Vt mix | SLVT at most 35% | SLVT 21.5%, LVT 16.6%, RVT 61.9% | `make check-targets` on the closure layout |

## Open

- The worst hold slack at FF is 1.9 ps, in both modes, on a scan input path
  whose cells the closure stage's Vt swap cannot slow further. It leaves
  little for a top level that times the block flat.
- DRC ran on the windows of 10 um that the sign-off command samples on a die
  of this size. The other windows have not been checked.
- `make signoff` as one command has run from a clean checkout at ebc66d4
  only. The signed-off layout reuses that build with the closure stage of
  042d74e.
- The scan port nets are named after their ports by the closure stage
  (`flow/eco_cells.tcl`). That belongs in the stitcher, at the next full
  run.
- The grid's short M6 to M8 stacks are made by the closure stage
  (`flow/eco_pdn.tcl`) and belong in the floorplan's grid, so that routing
  sees them.
- The rtl equivalence check rests on 20,000 random cycles for 58 of its
  26,238 compare points, all in the interpolator's products.
- The memories have typical timing views only, so every path through them is
  an estimate at SS and FF.
- Four mutants of the command's draw survive the testbench. They change no
  behaviour that the specification defines at the pins
  (`runs/mutants_survivors.rst`).
- The through-bus's second register stage is not yet held at the south pins.
- The leakage ECO (`make eco`) has run only on trial databases.
- Cells: the synthesised block is 85% over the plan's estimate of 50,000,
  because of its 36 multipliers (`runs/first_synthesis.rst`).
- `make check-targets` also reports port skew and layers, which the sign-off
  command measures. They stay as reports.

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
`make grt`, `make route`, `make final` (GDS of the flow), `make closure` (the
scripted grid and cell ECOs on the routed database, `flow/eco_pdn.tcl` and
`flow/eco_cells.tcl`, with their own GDS), `make eco` (the leakage ECO, not
yet run on this layout), `make checks` (four-state, scan shift and targets on
the closure layout), and `make signoff`, which rebuilds everything from a
clean checkout through the closure stage and runs the whole sign-off and the
project's own checks (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`). On
this machine's 15 cores the flow runs at 12 threads and takes about two hours
to the routed database, of which detailed routing is 80 minutes at 37 GB.
The closure stage takes 12 minutes and the whole sign-off about 35. Build
output goes to `build/`.

Sign-off reads the closure stage's layout. An earlier database can be judged
while working, for example
`signoff run signoff/amboseli_dpd.toml -D variant=base -D stage=5_1_grt --only placement,grid --out build/so-grt`.
