Amboseli-DPD integration notes
==============================

The hub chip carries eight instances of ``amboseli_dpd``, one for each
transponder feeder. Each is the same hard macro, built from this repository
and handed over as the views below. The ports and their behaviour are given
in the interface specification (doc/interface.rst) and the floorplan,
clocking and power grid in the specification (doc/specification.rst).

Views
-----

``make handoff`` writes the views of the leakage ECO's layout, which is the
layout to be placed, into ``build/handoff/``.

==============================  ====================================================
file                            content
==============================  ====================================================
``amboseli_dpd.gds``            layout, with the kit's cells as instances
``amboseli_dpd.lef``            abstract: pins, and every used layer blocked
``amboseli_dpd.v``              final netlist, without tap, fill and decap cells
``amboseli_dpd.spef``           parasitics by the flow's extraction rules
``amboseli_dpd_func.sdc``       functional mode constraints
``amboseli_dpd_shift.sdc``      scan shift mode constraints
``amboseli_dpd_slow.lib``       timing model at SS, 0.63 V, 100 C, for setup
``amboseli_dpd_fast.lib``       timing model at FF, for setup
``amboseli_dpd_slow_min.lib``   min library at SS, for hold
``amboseli_dpd_fast_min.lib``   min library at FF, for hold
``amboseli_dpd_vt.rpt``         Vt mix by cell count and cell class
``fakeram7_2048x39.lef``        capture memory abstract that the layout is routed to
==============================  ====================================================

Each Liberty view is written in a session with only its corner loaded,
because with both loaded the fast model takes the slow corner's
clock-to-output delays. The models are built from the clocks and the
functional case analysis alone, without a driving cell on the clock ports,
so that no boundary condition of the block is counted into the arcs. They
include the clock tree's insertion delay. The memories have typical timing
views only, so every arc through a memory is an estimate at SS and FF.

Each model has one clock-to-output arc for every output, which carries the
latest arrival at that output. Read alone, it would give a top level up to
93 ps too much hold slack at FF on the ready outputs, whose early and late
paths differ most, and 6 to 15 ps on the registered outputs. The min library
of each corner is the same model with every clock-to-output table moved down
by the spread between the latest and the earliest arrival at its output, so
a top level reads it for hold (``read_liberty -min``) and the model for setup
(``read_liberty -max``). ``make check-models`` times both against the
block's netlist and SPEF with a zero budget at every port, and they agree
within 0.01 ps at both corners (``runs/model_check.rst``).

The mode constraints are written with the clock reference pins resolved on
the routed tree. The port budgets count from the mean clock arrival at the
block's registers, so the chip's clock tree must deliver ``core_clk`` and
``ring_clk`` to the block's clock pins early by the insertion delay below.

Outline and pins
----------------

The die is 243.432 x 152.82 um. Signal pins are on M4 to M7: carriers,
loopback, ring, clocks, resets and test ports on the west edge, the DAC
stream on the east edge, ``tbus_in`` on the north edge and ``tbus_out`` on
the south edge, each bit at the same x on both edges, bit 0 at the west end.
The block uses every layer up to M9, so the chip routes no wire over it.

Supply
------

VDD and VSS enter on the block's M9 straps, which carry the supply pins, at a
pitch of 21.6 um. The chip's M9 straps or bumps must land on them. The
block's own static drop, fed at its M9 pins, is given in the README. The
chip's drop to those pins adds to it, and the two together must stay within
3% per rail.

Clocks and resets
-----------------

``core_clk`` (941 ps) and ``ring_clk`` (8 ns) are asynchronous to each other.
Each has its own balanced tree inside the block. The mean arrival at the
block's registers, from the clock pin, was measured by the sign-off command
on the layout of ``runs/signoff_fanout.rst``:

============  ========  ========  ========
clock         SS        TT        FF
============  ========  ========  ========
``core_clk``  325 ps    242 ps    196 ps
``ring_clk``  223 ps    163 ps    129 ps
============  ========  ========  ========

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through a two-stage
synchroniser in their own domain, so either may come straight from the
chip's reset logic. A reset of one domain leaves the other running.

The block keeps 6 ps of hold slack at FF above the 8 ps hold uncertainty, so
that a chip which times the block flat, where its hold reads a few
picoseconds worse, still meets hold.

Test
----

Scan shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high. Chains 0
to 13 shift on ``core_clk`` and chains 14 and 15 on ``ring_clk``. The scan
flops have an inverting output, so each stage inverts the data it passes.
Pattern generation needs the final netlist, which names every chain's order.

Power
-----

Power, leakage and the Vt mix of one instance are given in the README and in
``amboseli_dpd_vt.rpt``. Eight instances take eight times these figures.
