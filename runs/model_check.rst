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
