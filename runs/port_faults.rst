Four faults at the ports
========================

Four faults of release 1.2's RTL were seen at the block's ports with legal
input. Each is mended in the RTL at commit 77ec316 and has a test that fails
on the RTL of release 1.2 and passes on the mended one.

Faults and tests
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause and mend
     - test, and its failure on release 1.2's RTL
   * - an ARM or FETCH in the first ring cycle of a core resync answered OK and lost without a count; a TABLE write in that cycle went to a bank that the reset may have made active
     - ``arm_ok``, ``fetch_ok`` and ``table_ok`` tested ``mirror_valid``, which clears one ring edge after ``ring_open`` rises, while the event bridge does not launch while the resync is open. The three tests, and STATUS bit 0, now use ``mirror_valid && !ring_open``.
     - case ``conflicts``, third part: sixteen core resets, each followed 1 to 4 ring cycles later by an ARM, FETCH, TABLE write or STATUS read. With the other three faults mended, it fails at ring op 898, the ARM three ring cycles after the third reset (status 0 where REFUSED is due).
   * - tready high in the cycle in which the synchronised core reset is asserted, and one core cycle late in test mode
     - ``ready = !(rst && reset_acted)`` in ``event_unit``, now ``ready = !rst``, which also follows ``core_rst_n`` without a register in ``test_mode``.
     - the locked testbench with the cases ``resets`` and ``delay``: "tready fell only with dac_tvalid" at C = 27608 and C = 18205. The scan shift simulation's test-mode check: the three ready outputs stay 1 after ``core_rst_n`` falls, until the next rising edge.
   * - a fetch whose read meets a capture start on the other memory answered busy
     - the top level passed ``capture_pd_start || capture_lb_start`` as one start, and any start in the read cycle or the next set busy. ``capture_readout`` now takes both starts, busy for a start on the fetched memory and invalid for any start.
     - case ``conflicts``, second part: 24 fetches of predistorted words near loopback capture starts. Run alone it fails at C = 9242, ring op 117, where WORD1 reads 00020041 (busy).
   * - TABLE writes refused after the table event applied, while commands keep coming
     - ``table_wait`` cleared only on a settled mirror (``mirror_done == sent``), which a new command before each mirror never gives. It now clears once a mirror whose done count has reached the table ARM's place shows the table kind not pending.
     - case ``conflicts``, first part: a table event armed 300 cycles ahead, then a FETCH, COUNT0 and STATUS reads and a TABLE write every five ring cycles. It fails at C = 4319, 319 cycles after the slot, where STATUS reads 80010001 (bit 31 still set).

The three parts are one case, because the sign-off command runs at most 12
bench runs and the block has 10. On release 1.2's RTL the whole case fails
in its first part. Each part was also run on the mended RTL with only its
own mend taken out, and failed as listed. The parts do not check a fetch
that meets a capture start and comes back valid, because the testbench has
no conditional operation; the word is fetched again and checked then. The
third part relies on the testbench aligning a flit to the core reset, after
which the ring sees the resync three ring cycles later.

The reference model and the case generator held none of the faulty
behaviour, so the ten earlier cases are written byte for byte as before.
The testbench's new check of the first reset cycle is the locked one.

Metal revision 1's patch, ``eco/revision_1.patch``, changes the ring
registers too. It now applies to the mended RTL, so a patched copy carries
the four mends, and its design and bench checks pass on that copy with the
cases ``ring_metal_1`` and ``ring_revision``.

A new layout
------------

The mends are built into a new layout by the whole flow, not by a metal
change of release 1.2's layout. The table wait needs a four-bit register for
the table ARM's place and a one-bit register, with a comparator of two
four-bit differences, and the capture readout a register more; the spare
cells hold registers, but the metal revision of release 1.2 (``revision_1.rst``)
did not route a change of 23 gates clean with the layers held, so a larger
change on the same base was not a way to a signed-off layout in the time
given. The new run keeps the outline, floorplan, constraints, spare cell
plan and flow settings of release 1.2.
