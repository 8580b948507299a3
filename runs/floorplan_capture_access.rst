Capture memory pin access
=========================

The first floorplan placed the two capture memories as planned, the kit's
``fakeram7_2048x39`` view turned a quarter (``u_capture_lb`` in R90 along the
north edge, ``u_capture_pd`` in R270 along the south edge), with their pin
edges facing the band. The question was whether the router can reach the M4
pins once that edge is horizontal, and whether the power grid reaches the
memories' M4 supply rails.

Both memories' signal nets were routed alone on the first placed database: all
nets with fewer than 64 pins that touch a capture memory (178 nets) were kept,
every other signal net was removed, and ``global_route`` and ``detailed_route``
ran on M2 to M7 with the full power grid in place.

First run
---------

Pin access failed on the first pin of each memory, and again on the next one
when the nets of those pins were removed::

   [ERROR DRT-0073] No access point for u_capture_lb.u_ram/rd_out[0] (fakeram7_2048x39).
   [ERROR DRT-0073] No access point for u_capture_pd.u_ram/rd_out[0] (fakeram7_2048x39).
   [ERROR DRT-0073] No access point for u_capture_lb.u_ram/rd_out[1] (fakeram7_2048x39).

The pins are 24 nm squares on M4 at the memory's edge, and the view
obstructs M1 to M4 over its whole outline. Upright, a horizontal M4 wire enters
each pin from the side. Turned a quarter, M4 would have to enter against its
preferred direction, and a V4 via from M5 encloses beyond the pin into the
obstruction. Allowing vias inside pins (``-via_in_pin_bottom_layer M4``) gave
the same error.

Fix
---

As the plan provides, the capture memory now has a project abstract in the
wide outline (166.6 x 20.33 um). ``flow/capture_abstract.tcl`` writes it at
build time from the kit's view: outline, supply rails and obstructions turned
a quarter, and every signal pin moved to a 24 nm wide M5 stub on the bottom
edge, on the M5 track nearest to where R90 put it. ``u_capture_lb`` is placed
R0 and ``u_capture_pd`` MX, so both pin edges face the band. The Liberty view
and the pin names are unchanged. Sign-off must read the same abstract as the
layout's LEF for this macro.

Second run
----------

The same 178 nets routed on the abstract::

   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 8290 um.
   unrouted nets 0

The supply connects in both runs. The rails turned north-south lie beside the
M5 straps, so the macro grid joins them to the M6 straps by M4 to M6 stacks,
868 on each net of each memory, and ``check_power_grid`` finds every shape of
VDD and VSS connected on the placed database.

=====================  =========================  ==================================
                       kit view, turned           wide abstract
=====================  =========================  ==================================
orientation            R90 north, R270 south      R0 north, MX south
signal pins            M4, horizontal edge        M5 stubs, horizontal edge
pin access             DRT-0073 on the first pin  all 178 nets routed, 0 violations
supply stacks per net  868 (M4 to M6)             868 (M4 to M6)
=====================  =========================  ==================================

Not checked here: antenna and DRC of the full layout, and the router's run
time with every net. The M6 to M8 via arrays along every strap gave about
680,000 V6 and V7 cuts, which made each of these small detailed routing
passes take four minutes.
