Timing models against flat timing
=================================

``make check-models`` (``flow/model_check.tcl``) times each hand-off Liberty
model in a wrapper and the hand-off netlist with its SPEF, one corner and
one view a session, under the same constraints: the model's clocks
(``constraints/model.sdc``) and a zero budget on every data port against
both clocks. The worst setup and hold slack of every port is then compared.
The check allows 3 ps and fails on any larger difference, on a port timed in
one view and not the other, and on an empty comparison.

Layout of commit 06964cd
------------------------

The hand-off views of the leakage ECO's layout of ``runs/signoff_rebuild.rst``
were checked at commit 117ca6a plus the check itself. Both corners failed
with 373 misses in 1,622 checks, every one of them a hold check at an
output:

=====================  =========  =======================  =========================
port group             outputs    model hold minus flat,   model hold minus flat,
                                  SS (ps)                  FF (ps)
=====================  =========  =======================  =========================
``car0_tready`` etc.   3          85.8 to 86.0             56.3 to 56.4
``dac_tdata``          32         17.4 to 19.9             9.6 to 10.5
``dac_tvalid``         1          21.3                     11.3
``tbus_out``           256        19.2 to 22.2             10.1 to 12.9
``ring_out_data``      64         11.9 to 13.7             6.1 to 7.2
``ring_out_valid``     1          13.5                     6.9
``scan_out``           16         11.6 to 34.6             6.4 to 18.6
=====================  =========  =======================  =========================

Setup at every port and hold at every input agree within 0.01 ps at both
corners. The model has one clock-to-output arc for each output, and it is
the late one, so a top level reads the hold slack at the block's outputs too
high by the figures above. The ready outputs differ most because their
earliest path is much shorter than their latest. The flat minimum
clock-to-output at FF is 181 ps or more on every output, so against the
top's 8 ps of hold uncertainty none of these is close to a miss, but the
model alone does not show it. The flat tables that the check writes
(``build/checks/models/CORNER_flat.txt``) give each output's earliest
clock-to-output as its hold slack.

A model of the wrong corner fails the check as expected: the fast model timed
against the slow flat table gave 1,618 misses in 1,622 checks, the worst
646 ps of setup on ``ring_in_data[34]``.

Layout of commit 117ca6a
------------------------

The hand-off views of ``runs/signoff_fanout.rst`` were checked at commit
0f3c0f3 in 7 minutes. Both corners failed again with 373 misses in 1,622
checks, all of them hold at an output. Setup at every port and hold at every
input agree within 0.01 ps.

=====================  =========  =======================  =========================
port group             outputs    model hold minus flat,   model hold minus flat,
                                  SS (ps)                  FF (ps)
=====================  =========  =======================  =========================
``car0_tready`` etc.   3          148.8                    92.7 to 92.8
``dac_tdata``          32         18.4 to 22.2             9.5 to 11.9
``dac_tvalid``         1          22.0                     11.2
``tbus_out``           256        19.7 to 23.2             10.5 to 13.0
``ring_out_data``      64         11.8 to 14.3             6.2 to 7.3
``ring_out_valid``     1          13.9                     7.2
``scan_out``           16         16.5 to 29.3             8.5 to 14.2
=====================  =========  =======================  =========================

The earliest flat clock-to-output at FF is 186 ps (``ring_out_data``).

Each flat session took about 100 s at two threads and each model session 2 s.

Min library for hold
--------------------

``flow/handoff.tcl`` now writes a second library at each corner in the same
session as the model. It repeats the model with every clock-to-output table
moved down by the spread between the latest and the earliest arrival at its
output, found with a zero output delay on both clocks. ``make check-models``
reads the model with ``read_liberty -max`` and the min library with
``read_liberty -min``. On the views of the layout of commit 117ca6a, with
the libraries written at commit 5a992a4 (the models themselves came out
byte for byte the same as before)::

   [INFO FLW-0993] min library: 746 clock-to-output tables moved, by up to 93.9 ps      (FF)
   [INFO FLW-0993] min library: 746 clock-to-output tables moved, by up to 169.9 ps     (SS)
   checks compared: 1622
   worst difference: 0.01 ps (ring_in_data[47] setup)                                  (FF)
   worst difference: -0.01 ps (ring_in_data[62] hold)                                  (SS)
   FLW-0954 model at fast matches flat timing within 3 ps in 1622 checks

=====================  ======================  ======================
corner                 late model for hold     min library for hold
=====================  ======================  ======================
SS                     373 misses, 148.8 ps    0 misses, 0.01 ps
FF                     373 misses, 92.8 ps     0 misses, 0.01 ps
=====================  ======================  ======================

With the late model given as the min library at FF
(``MODEL_MIN_LIBRARY=build/handoff/amboseli_dpd_fast.lib``) the check fails
as before, with 373 misses and the worst 92.76 ps on ``car0_tready``.

The transition tables of the min library are the model's, which are those of
the latest path. The flat sessions were not repeated for this run: the
model sessions compared against the flat tables of the check at 0f3c0f3,
made from the same netlist and SPEF.
