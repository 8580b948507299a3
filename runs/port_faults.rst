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
did not route a change of 23 gates clean with the layers held, and a larger
change on the same base would meet the same corner spacing misses. The new run keeps the outline, floorplan, constraints, spare cell
plan and flow settings of release 1.2.

The record run
--------------

The layout was built in the working build folder at 12 threads from the
flow inputs of commit 77ec316, and ``make signoff SIGNOFF_ARGS=--record``
signed it off at commit 3a249b8, in 49 minutes at 17.2 GB at peak::

   SIGNOFF PASS amboseli_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS amboseli_dpd_leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The four-state simulation, the scan shift simulation with its test-mode
check (16 chains, 8,437 registers), the targets, the spare cell check on both
layouts and ``make check-models`` (1,622 checks at each corner within
0.01 ps) passed. Synthesis gave 92,374 cells, 99 more than release 1.2.
Global routing's repair ended at +3.9 ps of setup by the flow's timing, and
detailed routing took 35 minutes at 34.1 GB to 0 violations. The clock tree
and global routing inserted 984 and 236 hold cells. The closure stage found
+28.9 ps of setup at SS and +7.5 ps of hold at FF, above its floors, and
changed nothing. The leakage ECO ran all its rounds down to the one above
40 ps without undoing one, and moved 18,363 cells to RVT (14,096 in release
1.2's release run, where its round above 100 ps was undone and ended it).

=====================================  ===================  ====================
figure                                 release 1.2 release  release 1.3 record
=====================================  ===================  ====================
setup at SS, closed and leakage ECO    +22.2, +20.2 ps      +28.9, +20.1 ps
hold at FF, closed and leakage ECO     +8.1, +9.3 ps        +7.5, +8.6 ps
power at TT, closed and leakage ECO    82.86, 81.91 mW      82.97, 81.66 mW
data slew at SS, closed and leakage    248.1, 315.9 ps      242.6, 268.6 ps
clock slew at TT                       42.8 ps              51.0 ps
port register window at SS             32.3 ps              31.1 ps
IR drop, closed block, VSS             0.62%                0.62%
placed cells                           97,218               97,319
wire                                   410,873 um           416,248 um
=====================================  ===================  ====================

The ready outputs are now driven from the core reset synchroniser's second
stage through the reset's buffer tree. Their worst path at SS,
``u_core_reset.u_sync.stage2`` to ``car0_tready``, is the worst output
path of the block and keeps +154.0 ps of its 470 ps budget on the closed
block and +120.4 ps on the leakage layout. The clock slew at TT rose to
51.0 ps at ``u_ring_registers.table_we[1]``, within the 60 ps limit; its
cause in the new tree was not looked into.

The mutants check caught 27 of 30 and 17 of 20, and proved mutant 15
equivalent. Mutant 24, new in this draw, survives with 5, 8, 91, 93 and
107 (``mutants_survivors.rst``).
