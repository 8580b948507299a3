Capture memory on the kit's view with pin escapes
=================================================

The two capture memories (``u_capture_lb.u_ram`` on the north edge and
``u_capture_pd.u_ram`` on the south edge) are placed and routed as the
project's wide abstract of ``fakeram7_2048x39``, because the router finds no
access to the kit's M4 pins once the kit's view is turned a quarter (run
record Capture memory pin access). This trial asked whether the kit's own
view, turned, can be routed if the flow draws an escape outside the macro
for every signal pin, so that the router connects to the escapes and
sign-off can read the kit's view. It failed at pin access, as the first
floorplan did.

Setup
-----

``scripts/capture_kit_view.tcl`` starts from the placed database of the
clean-checkout build (``3_5_place_dp.odb``, placed on the abstract). A copy
of the kit's LEF is written to the run folder with the macro renamed
``fakeram7_2048x39_kit``, so that it can be read beside the abstract, and both
instances are swapped to it in the abstract's footprint. The north memory is
turned R90. The south memory is turned MYR90, not R270 as in the first
floorplan. Both put the pin edge at the top, but R270 reverses the pins
along the edge and moves the supply rails 152 nm off the stacks of the macro
grid. In R90 and MYR90 every pin lies within 8 nm of the abstract's M5 stub
for the same pin, and the supply rails match the abstract's shape for shape,
so the power grid of the placed database reaches them unchanged.

As in the earlier trial, every signal net with fewer than 64 pins that
touches a capture memory was kept (178 nets) and the other 93,375 were
removed. The power grid stayed in place. ``global_route`` ran on M2 to M7 and
was followed by ``detailed_route`` with 4 threads.

Each of the 182 connected signal pins (91 on each memory, the clock net
being removed) got an escape, drawn as ``ROUTED`` wiring of the pin's own net
with the ``odb`` wire encoder:

============  ===========================================================
shape         geometry
============  ===========================================================
M4 stub       24 nm wide, wrong way, from the 24 nm pin square out of the
              outline, covering no obstruction beyond the pin
VIA45         on the M5 track 8 nm east of the pin centre and on an M4
              track, 70 nm outside the outline (north) or 106 nm (south)
M5 landing    96 nm long, leading away from the macro
============  ===========================================================

No supply shape on M4 or M5 lies within 48 nm of any escape. The first
launch drew the escapes before global routing, and the global router then
found no net to route, since it skips every net that already carries wiring::

   [INFO GRT-0001] Minimum degree: 2147483647
   [INFO GRT-0014] Routed nets: 0
   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

That launch also stopped on a detailed routing option that this version no
longer takes. The script now routes globally before it draws the escapes,
and the run below is the trial.

Result
------

Global routing found no overflow. Pin access then failed on the first pin of
each memory, which ends the router before its first pass::

   [INFO GRT-0018] Total wirelength: 8060 um
   [INFO GRT-0014] Routed nets: 178
   [INFO FLW-0984] 182 pin escapes drawn, supply shapes within 48 nm of an escape: 0
   [WARNING DRT-0418] Term u_capture_lb.u_ram/rd_out[0] has no pins on routing grid
   [INFO DRT-0165] Start pin access.
   [ERROR DRT-0073] No access point for u_capture_lb.u_ram/rd_out[0] (fakeram7_2048x39_kit).
   [ERROR DRT-0073] No access point for u_capture_pd.u_ram/rd_out[0] (fakeram7_2048x39_kit).
   [INFO FLW-0986] detailed route completed: 0, nets routed no further than their escapes: 178, markers: 0

DRT-0418 came for all 182 pins. The run took 2 min 55 s with a peak of
1.1 GB.

The escapes cannot help at this step. The router finds access points from
the pin shapes and the obstructions of the macro's own view before it looks
at any wiring of the nets, and the turned pin is a 24 nm M4 square at an
edge whose M4 tracks run parallel to it, inside an M4 obstruction that covers
the whole outline. The same error on the same pin came in the first
floorplan without escapes.

The router's source gives the rest. A net's ``ROUTED`` wiring is read as
that net's initial routing, never as a terminal, and special wiring is read
only on special nets, which are not routed. Had pin access passed, every
capture net would have carried initial routing, and the router leaves such
nets alone in its first three passes, so the escapes would still not have
been targets. That stage was not reached.

==========================  ===============================  ==========================
                            kit view turned, with escapes    wide abstract
==========================  ===============================  ==========================
orientation                 R90 north, MYR90 south           R0 north, MX south
signal pins                 M4 squares, M4 to M5 escapes     M5 stubs on the edge
nets routed alone           178                              178
global route                8,060 um, no overflow            not recorded
pin access                  DRT-0073 on ``rd_out[0]``        every pin reached
                            of both memories
DRT violations              none counted, router stopped     0 after the second pass
unrouted nets               178                              0
==========================  ===============================  ==========================

The abstract's column is from the run record Capture memory pin access, on
an earlier placement.

Decision
--------

The router reaches a macro pin only through the pin's own geometry in the
view it reads, so an escape that the flow draws as net wiring cannot stand
in for it. Routing the turned memory therefore needs the escape in the view
itself, which is what the wide abstract does. The abstract stays, and
sign-off keeps reading it.

Not checked
-----------

The escapes were never judged by the router's design rule check or by
sign-off's DRC, and the questions of LVS and of sign-off reading the kit's
view did not arise. The trial ran once. No variant of the escape or of the
router's pin access options was run.
