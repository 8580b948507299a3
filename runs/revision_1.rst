Metal revision 1
================

Metal revision 1 changes the ring registers of release 1.2 with its spare
cells. DROPS takes writes that clear its ring domain counts, REVISION
(0x0007) reads 1, and the leakage layout's one data net above 300 ps at SS
gets a buffer. The RTL, model, case and document changes are
``eco/revision_1.patch``; the gates are ``eco/revision_1.eco``, and
``flow/revision_eco.tcl`` binds them to spare cells of release 1.2's leakage
layout and routes the nets that change. The runs described here were made
in the working build folder at 12 threads, at commit ce17d1c and after,
on a rebuild of release 1.2's leakage layout from this checkout. None is a
release run.

The base
--------

The build folder was empty at the start. ``make`` rebuilt release 1.2's
layout from synthesis: the clock tree stage gave ``net8902 net8901 net8900
net8899 net8903 net8898`` as the database order of its six rebuffer nets on
its first run, ``net8902`` first as in release 1.2's release run
(``runs/base_repeatability.rst``), so ``cts-order`` did not run it again.
The leakage ECO moved 14,096 cells to RVT, as in that release run, and
``make check-base`` held the rebuilt layout to ``eco/base_1_2.fingerprint``
before the revision stage ran::

   BASE PASS: build/flow/results/asap7/amboseli_dpd/leakage/6_final.def and its spare map equal eco/base_1_2.fingerprint

Synthesis to the hand-off views of the base took 71 minutes (08:08 to
09:19), the revision stage with its synthesis and hand-off views 9 minutes.
``cts-order`` reruns the clock tree stage, up to eight times, when the order
is another; that branch did not run here. Its order script printed
``CTS ORDER OTHER`` when given ``net8898`` as the expected first net and
``CTS ORDER MISSING`` on the placement database, which holds none of the six.

The patch
---------

The gate-level change reuses decode nets of the base, found by simulating
the base netlist with biased random ring flits and matching each net against
the request, write, address and reset functions; each was then confirmed by
the equivalence check below. It has 23 gates:

==============================  =====================================================  ========
function                        gates                                                  masters
==============================  =====================================================  ========
DROPS write                     ``drops_write``                                        NOR2
count clears                    ``table_clear``, ``command_clear``, ``resync_clear``,  AOI22,
                                and ``reset_local`` (the inverted ring reset)          INV
REVISION read                   ``request_missing``, ``read_request``,                 NAND3,
                                ``lower_three``, ``address_seven``,                    NOR2,
                                ``revision_read``                                      MAJ
status OK                       ``status_clear``, ``status_bit0``, ``status_bit1``     NOR2, MAJ
revision number                 ``revision_bit0`` to ``revision_bit7``,                AO21,
                                ``revision_one``                                       TIEHI
data slew                       ``decode_split``                                       BUF
==============================  =====================================================  ========

Each count clear replaces the ring reset at the eight AND2 gates that form
its count's next state, so a clear acts as a reset of that count only; the
clear wins over a count in the same ring cycle, as the interface states. A
MAJ with one input on its tie-low cell serves as an AND. Each revision bit is
an AO21 at the D pin of its ``ring_out_data`` register whose A2 input sits on
a tie cell: ``TIEHI`` for bit 0, the cluster's tie-low cell for bits 1 to 7,
so that a later revision changes a bit by moving one input between tie cells.

Binding
-------

Each gate took the free spare of its master nearest to the mean of the pins
that it joins, gates with base loads first (``FLW-0944``). No cell moved;
the stage only takes spares off their ties and connects them.

=============  ===========================================================
cluster        spares used
=============  ===========================================================
spare_b04      MAJ (``status_bit1``), AO21 (``revision_bit5``)
spare_b15      MAJ (``status_bit0``), AO21 (``revision_bit0``), TIEHI, NOR2
spare_b16      AO21 (``revision_bit4``), MAJ (``revision_read``), NOR2
spare_b17      NOR2 (``drops_write``)
spare_b18      AOI22 (``table_clear``), INV (``reset_local``)
spare_b26      AO21 (``revision_bit2``)
spare_b27      AO21 (``revision_bit7``)
spare_c63      AO21 (``revision_bit3``), NAND3 (``request_missing``)
spare_c64      BUF (``decode_split``), NAND3, NOR2
spare_c65      AOI22 (``resync_clear``)
spare_c66      AOI22 (``command_clear``)
spare_c68      AO21 (``revision_bit1``)
spare_c69      AO21 (``revision_bit6``)
=============  ===========================================================

Routing
-------

The 64 nets that gain or lose a pin are routed again: the gates' own nets,
the base nets that they read, the nets that their sinks leave and the spares'
tie nets. Every other routed net (95,954) is held for the routers as a special
net with its wires, vias and the router's patches copied as special shapes,
and its own wire waits detached until the copies go again. The first runs
of the stage found four traps of the routers, each fixed in the stage:

=======================================================  ==========================================================
seen                                                     fix
=======================================================  ==========================================================
``DRT-0155`` guide of a held net on M4 outside the       the held nets' guides are cleared; they are no part of
range, then ``DRT-0218`` guides not connected            the layout
detailed router crashed in ``dbITerm::setAccessPoint``   the base's access points are destroyed before routing,
writing its access points back                           and the router finds every pin's access again
the router destroyed the wires of every held net         the held wires are detached while it runs, and attached
(95,981 nets without a wire after the first run)         again afterwards
46 corner spacing violations between held nets and       the router's patches (``RECT`` in the base's DEF), which
new wires on M2 and M3 in the sign-off routing check     the path iterator does not give, are held as well
=======================================================  ==========================================================

A short on M2 between ``net6336`` and the output of ``spare_c68_maj_21``
stayed through 64 iterations, since the held wire crosses the spare where the
router reaches its pin; the patch keeps that spare out of the binding.

The first layout that passed the router held the new wires to M2 and M3 and
broke the 320 ps slew limit on 54 pins at SS (worst ``_162920_/A``,
489 ps), on base nets that had lost their M4 to M6 wires and gained a load
far away: the ring reset from the reset synchroniser, the address decode
``_012485_`` (an RVT OR4 already at 287 ps) and ``_080476_``. The patch then
took the reset from the inverted reset net at the counters, read address bits
15:4 from the two inverters of the existing decode in place of ``_012485_``,
and bound each gate next to its loads; the routing range went up to M6,
the highest layer that the rerouted nets' old wires used.

Sign-off of the first layout
----------------------------

``signoff run signoff/amboseli_dpd_revision.toml -j 12 --record`` ran on the
layout of ``make revision`` at commit ce17d1c (the stage as committed at
5bea474), in 25 min 51 s at up to 15.2 GB. For about five of those minutes,
at the start of its gate-level simulation, a second sign-off run of the
closed block and the leakage configuration, started by mistake, shared the
machine until it was stopped; the rtl check passed nonetheless. The command
ended::

   SIGNOFF FAIL amboseli_dpd_revision (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, record

Everything but routing and DRC passed: lock, design, bench (15 runs, with
``ring_revision`` and ``ring_metal_1``), coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, frozen (14 items, with ``V0``, ``V6`` to
``V9`` and ``M7`` to ``M9`` held), placement, macros, grid, IR, LVS,
corners, parasitics, slack, clocks, electrical, SDC, constrained,
exceptions, goals and faults (both). The four mutants that survive are
those of release 1.2 (5, 8, 91 and 106). Its figures, against the base in
release 1.2's release run (``runs/release_1_2.rst``):

==============================  ==================  =====================
figure                          base (1.2 release)  revision, first layout
==============================  ==================  =====================
setup at SS, func               +20.2 ps            +20.2 ps
hold at FF, func and shift      +9.3 ps             +9.3 ps
hold at SS and TT               n/a                 +16.1, +11.8 ps
worst data slew at SS           315.9 ps            287.6 ps (``_162920_/A``)
power at TT on the workload     81.91 mW            81.91 mW
IR drop                         0.62%               0.62% (4.35 mV, VSS)
clock slew at TT                42.8 ps             42.7 ps
wire                            410,873 um          411,859 um
synthesised cells (patched)     92,275              92,324
==============================  ==================  =====================

The worst data slew comes from ``make check-slew`` on the command's copy of
the layout and its SS parasitics; the same check gives 315.9 ps on the
rebuilt base with the flow's parasitics, with 19 pins of the ``_162825_``
net above 300 ps, and fails there. ``--record`` wrote the 17 figures of the
configuration to ``runs/signoff.csv``.

The routing check found 17 pairs of shapes closer than the 20 nm
corner-to-corner spacing, 8 on M2 and 9 on M3, each between a held net and
a rerouted one, or two rerouted ones; the DRC check, on its 80 sampled
windows, found 4 markers of ``M2.S.6`` and 2 of ``M3.S.6``, the same rule.
The detailed router had ended with 0 violations: it keeps its 18 nm side
spacing to the held special shapes but did not flag these corners. In one
case the router's own patch at the end of a new M2 wire of
``rev1_revision_bit3`` stands 3 nm across and 18 nm up from the M2
enclosure of a held via of ``_007951_``.

Attempts at the corner spacing
------------------------------

=====================================================  ==========================================================
attempt                                                result
=====================================================  ==========================================================
held copies on M2 and above grown by 3 nm on every     the router did not converge: 205 violations after 64
side, via enclosures included, so that the router's    iterations, 51 minutes; reverted
side spacing to the copy keeps 21 nm to the wire
the 17 places as keep-out obstructions grown by        12 violations after 64 iterations, 19 minutes, all on
10 nm while the router runs                            ``_080476_`` and ``_080521_`` against keep-outs at their
                                                       own pins (end-of-line keep-out, spacing, two shorts)
the 12 places away from the two nets' pins,            the router ended with 0 violations in 3 minutes; the
grown by 10 nm (``eco/revision_1.keepout``)            sign-off routing check, ``--only routing,drc``, found 5
                                                       corner spacing pairs on M2, exactly the five places left
                                                       out, and the DRC check 3 ``M2.S.6`` markers among them;
                                                       the 12 blocked places were clean and no new one appeared
the 12 places grown by 10 nm and the other five not    10 violations after 16 iterations, stopped; the areas
grown                                                  at those two nets' pins block their access
the 12 keep-out areas, and the five held nets of the   0 violations in the router; the routing check found 6
other pairs rerouted with the changed nets, named by   other pairs (2 on M2, 4 on M3) where the rerouted nets
their drivers                                          now run, among them ``_080522_`` against ``_080516_``
                                                       and ``_080519_``; reverted
=====================================================  ==========================================================

The stage as committed keeps the 12 keep-out areas. The five places that
remain lie where ``_080476_`` and ``_080521_`` reach their pins: both are
base nets whose wires the stage destroyed, ``_080521_`` because
``decode_split`` takes eight of its loads and ``_080476_`` because a
reroute is the only way to change its sinks. A fix for them still has to be
found. Ideas not tried: route those two nets with every other net held as
now, then route the rest with those two held as well; or hold the
neighbours of those pins as regular nets, which the router then checks in
full, instead of as special nets.

The whole sign-off of the layout with the 12 keep-out areas, with
``--record``, ended::

   SIGNOFF FAIL amboseli_dpd_revision (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, record

with the five pairs above and 3 ``M2.S.6`` markers in the DRC check's
sampled windows, and the same setup (+20.2 ps at SS), hold (+9.3 ps at FF),
power (81.91 mW) and IR drop as the first layout; ``runs/signoff.csv``
holds its figures. Three runs of the stage with the 12 keep-out areas, at
12:24, 12:45 and 13:21, wrote DEF files equal from ``COMPONENTS`` to the end
(compared with the sign-off command's exports of the first two).

Open
----

- Routing and DRC of the revision fail on 5 corner spacing pairs, so the
  revision configuration is not signed off. The revision was then set aside:
  four faults at the ports were mended in the RTL and laid out anew as
  release 1.3 (``port_faults.rst``), and ``make signoff`` and ``make ci`` no
  longer run the revision. Its stage, keep-out areas, gates and base
  fingerprint run as described here at commit e26330c, on release 1.2's
  layout. ``eco/revision_1.patch`` was brought to the mended RTL afterwards,
  so at later commits it gives the revision's function on release 1.3's RTL,
  and its gates would have to be bound again on release 1.3's layout.
- The whole-die DRC of the flow's deck on the revision's GDS was not run.
  ``runs/layout_revision.png`` is ``make picture-revision`` on the layout
  with the 12 keep-out areas.
- ``gds_same.py`` was not run on two runs of the stage in this build; the
  DEF comparison above stands in.
