Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan against the requirements added R13 to R16. Every finding
below held for the plan as it stood, and the fix is in the specification. The
last column names the testbench run (``+test=NAME``) or the flow run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 16-bit fraction under the 32-bit frequency word gives a rate step of
       fs^2/2^48, 4,011 Hz/s, so a tracker rate of 0.05 Hz/s rounds to zero.
     - high
     - 64-bit frequency accumulator with a 32-bit signed rate word, one step
       0.061 Hz/s.
     - ``search_zero``: rates of +3 and -3 steps over 2^20 samples,
       bit-exact. The 64-bit add is timed at synthesis.
   * - R2
     - A ring reset returns the request toggle to 0 while the core holds 1, so
       the core takes default payload and applies it. A 3-cycle core reset is
       missed by the 8 ns ring sampler two times in three.
     - high
     - Every handshake restarts with a resync that the side leaving reset
       holds until acknowledged, and nothing is taken while it is open.
     - ``resets``: each domain reset alone mid-transfer, including a 3-cycle
       core reset; no event applies and the dropped count is checked.
   * - R3
     - After a swap has crossed, a ring reset clears the ring's write refusal,
       and the host writes the bank that becomes active at the target.
     - high
     - Pending state, active bank and refusal are owned by the core and
       mirrored. After a ring reset writes and arming are refused until a
       mirror has arrived.
     - ``resets``: arm a swap, reset the ring, write; the write is refused
       and the swap applies at its target.
   * - R4
     - While the ring domain is in reset, every flit on ``ring_in`` is taken
       and lost, including traffic for other nodes.
     - medium
     - The forwarding stage has no reset. A request to a node in reset
       returns with the reset status.
     - ``resets`` and ``ring``: traffic for another hop and for this node
       during a ring reset.
   * - R5
     - A readout fetch meets the first capture write, a prefetched word
       outlives a new capture, and a capture falls due during a search.
     - medium
     - Port order capture, search, readout. A capture start invalidates the
       prefetch, and a capture during a search ends it with a flag.
     - ``capture``: readout in flight at ``T_pd`` and a trigger during a
       search.
   * - R6
     - The address shift and the fetch request had no crossing, so a shift
       write crossed unsynchronised and applied at no stated sample.
     - high
     - Everything the core uses arrives as a timed event, the shift in the
       table event. Every crossing is listed.
     - ``tables``: shift change at a stated count. The crossings check of
       the sign-off run.
   * - R7
     - ``T_pd`` named a carrier sample and ``T_lb`` a pin count, so a loop of
       exactly ``T_lb - T_pd`` peaked at lag +22.
     - medium
     - Both triggers are counts at the block's pins.
     - ``search_zero`` (k = 0) and ``search_edges`` (k = +256, then -256):
       the DAC looped to the loopback input with ``T_lb - T_pd + k``.
   * - R8
     - With the predistorter gated while bypassed, the first outputs after an
       on-target read stale history, and a gated oscillator loses phase.
     - medium
     - The gate opens while an on-event is pending, at least 64 cycles ahead.
       Oscillator accumulators are never gated.
     - ``tables``: predistorter on at a stated count after a long bypass,
       bit-exact from that sample.
   * - R9
     - Counting the programmed delay and the filter tails in the latency gave
       27 to 28 cycles and a figure that moved with the delay.
     - medium
     - Latency is counted through tap 0 at zero delay: 23 cycles.
     - Every run prints ``FIGURE latency_cycles``; the sign-off goals hold it
       to 26 with no spread.
   * - R10
     - Three 25 um table memories in one column left 4 um rows in an 85 um
       band, and four did not fit.
     - high
     - The tables stand side by side in one row, each with its own pin
       channel.
     - The floorplan check script holds rows to at least 14 um and every
       macro legal.
   * - R11
     - The plan took the kit to have no two-clock masked 128x64 memory, but
       ``fakeregfile_128x64`` is one.
     - medium
     - The kit's ``fakeregfile_128x64`` and ``fakeram7_2048x39`` are used,
       the capture memories turned a quarter along the long edges.
     - The first floorplan run routes the turned memories' pins and supply
       (runs/).
   * - R12
     - M6 and M8 are both horizontal. With M6 straps at 5.4 um and M8 straps
       at 50 um, only about a third of M8 straps lie over an M6 strap.
     - medium
     - The M8 pitch is a whole multiple of the M6 pitch at the same offset,
       and the cut pitches are stated.
     - The sign-off grid and ir checks on the routed layout.
   * - R13
     - The integer part of the delay was applied upstream of the rotators.
       At an integer step the carrier phase jumped by one sample's rotation
       (16.9 degrees at 50 MHz), and the interpolator window held a repeated
       or lost sample.
     - high
     - The whole delay, integer and fraction, is applied after the carrier
       sum from a 19-sample history. The integer part selects the window in
       the same cycle as the fraction changes. The range is 0 to under 16
       samples.
     - ``delay``: a slow delay ramp across several integer steps with a
       carrier at 50 MHz, bit-exact.
   * - R14
     - A late predistorter-on event applied at once, before the gate had
       opened, and sent stale multiplier contents to the DAC. A late bank and
       shift change applied at each stage at once, so slots in flight mixed
       old and new settings.
     - high
     - An event less than 64 cycles ahead on arrival is given the target
       ``C + 64`` and flagged late. Every unit then applies it to one slot.
     - ``late``: on-event with a passed target, and a late swap and shift
       change while on.
   * - R15
     - A core reset with a swap pending dropped the event, so by the refusal
       rule table writes stayed refused until a ring reset. Clearing the
       refusal at the core reset instead split a table load across banks.
     - medium
     - After a core reset, table writes are refused until a mirror after the
       resync has arrived. A swap's refusal ends when a mirror shows it
       applied or dropped.
     - ``resets``: core reset with a swap pending, then a table load into the
       shadow bank that the mirror shows.
   * - R16
     - Addresses were shifted and clamped before the tap delay, so across a
       shift change older taps used the old shift in the new bank.
     - medium
     - The unshifted power is delayed for each tap, then shifted and clamped
       with the setting of the output sample.
     - ``tables``: I = Q = 16384, shift 23 to 24 with a swap; every tap of
       y[N] reads address 32.
