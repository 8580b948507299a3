Surviving mutants
=================

The sign-off command's mutants check passed on the closure layout's run
(27 of 30 and 18 of 20 caught), but five mutants of its draw survived the
testbench. Each was built by hand in a scratch copy of the RTL and run on
every bench test. One now has a test. The other four change no behaviour at
the pins that the specification defines, and stay as survivors.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 27
     - ``rtl/rotator.v:76``, saturation detect of ``u_rotator1`` stuck at 0
     - caught by the new ``full_scale`` run
   * - 5
     - ``rtl/event_unit.v:154``, ``lead_match[0]`` stuck at 1
     - survives, not visible at the pins
   * - 8
     - ``rtl/table_address.v:56``, reset value of ``tap_enable`` inverted
     - survives, not visible at the pins
   * - 91
     - ``rtl/correlator.v:120``, ``sign_valid`` stuck at 1 for the sums
     - survives, not visible at the pins
   * - 106
     - ``rtl/resync_control.v:56``, one term of the core resync's clear removed
     - survives, not visible at the pins

Rotator saturation. No earlier run saturated a rotator, because a rotation
by phase 0 of a full-scale input never leaves 16 bits. ``full_scale`` drives
full-scale noise on each carrier alone with a tracker offset applied, then on
both, so that the carrier sum saturates too, and compares every DAC word with
the model. The generator refuses the case if either rotator, or the sum,
saturates fewer than 50 times. On the mutated RTL the run fails::

   BENCH FAIL test=full_scale time=1083.091 ns cycle=1151 epoch=0 C=1125 ring_cycle=134: dac slot 1103: expected tvalid=1 tdata=11778000, got tvalid=1 tdata=11777a08

The same mutation in ``u_rotator0`` fails at slot 2022.

Late event slot (5). A late event applies at C + 64 or C + 65 where it should
apply at C + 64, with C the count at which the core takes the command from
the channel. The channel's delay is not fixed between asynchronous clocks, so
C is not visible at the pins, and every trace of the mutant is one that the
real design gives for a command one cycle later. At four other ring clock
phases some late table events switched one slot later (12076 for 12075 in
``late``), which the specification allows.

Table address reset (8). The mutant sends one pulse into the predistorter
stages during reset and opens the clock gate there. The DAC output is held
at zero until C = 22, captures are dropped by the core reset, and every gated
register is refilled when the gate opens 64 cycles ahead of an on-event.

Correlator sums (91). Reads run without a gap from a search's first term to
its last, because a capture during a search aborts it, so the extra
additions come only before a search, after its last sum has been taken, or
after an abort.

Core resync clear (106). The core side enters its clear state in the next
cycle, which clears the same toggles, and nothing can change them in between
because the core's channel is held throughout. The ring side's channel is
held as well, so it refuses every ``ARM`` and ``FETCH`` until the clear is
seen, and the dropped-command count cannot change.

For each of the four, all ten bench runs at five ring clock phases gave a
running hash of every output pin equal to that of the real RTL.

Runs: ``signoff run --only lock,design,bench`` passed 10 of 10 bench runs
(47 s), and ``signoff run --only mutants`` caught 28 of 30 and 18 of 20
(782 s), the four above surviving. Another draw (``--seed``) was not run.
