Second placement and clock tree
===============================

The RTL was synthesised again from a clean build directory (commit 8dbf7a0)
after the interpolator's fraction was recoded into radix-4 digits, the sine
table halved and saturation taken from the sign bits, and it was taken
through the clock tree. The event due test, which failed by 255 ps in the
first placement, is no longer among the failing paths. It ran with every flow setting as committed, with the capture
memories from the wide abstract, except that timing repair after the tree
worked on the worst 5% of the failing endpoints (``TNS_END_PERCENT=5``) to
keep the run short.

Figures are from the slow corner with the functional constraints, the
derates and the uncertainty. After the tree the clocks are propagated and the
port budgets count from the mean arrival.

==========================  ==============  ==============
                            first RTL       recoded RTL
==========================  ==============  ==============
synthesised cells           89,511          85,970
standard cell area          11,155 um2      10,848 um2
starting utilisation        52.9%           52.0%
placed, worst setup slack   -265.1 ps       -244.8 ps
placed, total slack         -178.4 ns       -88.6 ns
placed, failing endpoints   1,265           1,101
after the tree, worst       not run         -209.2 ps
after the tree, total       not run         -118.9 ns
hold after repair           not run         +14.8 ps slow, -13.3 ps fast
==========================  ==============  ==============

Hold repair after the tree inserted 4,920 buffers (1.7% of the area), most
of them on the shift paths into SI. The remaining fast-corner misses are one
SI pin (-13.3 ps) and the ring input ``ring_in_data[10]`` (-3.1 ps) when read
with the sign-off constraints and placement parasitics.

The core clock tree has about 427 ps of insertion at the registers. The clock
gates sit higher in the tree, at 162 ps, so every path into a gate's enable
sees 265 ps less time than a register-to-register path. No gate enable is
among the failing paths yet.

The worst paths after the tree are all single-stage multiplies and the
interpolator::

   -209.2  u_datapath.carrier0[*] -> u_datapath.u_rotator0.u_multiply.ii_lower[*]
   -201.8  u_datapath.u_predistorter.line[*] -> u_datapath.u_predistorter.g_tap[*].u_multiply.ii_lower[*]
   -190.8  u_datapath.u_nco1.sine[*] -> u_datapath.u_rotator1.u_multiply.iq_lower[*]
   -189.9  u_datapath.u_delay.delay_value[*] -> u_datapath.u_delay.g_part[*].c2[*]
   -182.2  u_datapath.u_delay.g_part[*].t0[*] -> u_datapath.u_delay.g_part[*].x[*]
   -180.3  u_datapath.u_delay.digits_7[*] -> u_datapath.u_delay.g_part[*].t2[*]

The carrier input register ``u_datapath.carrier0`` sits at the west pins and
drives the rotator's first multiply stage across the band, 171 ps from clock
to output on a 24 fF load before placement repair.

The placement was repeated once more with the table memories on their new
M5 track phase and with the flow constraints no longer checking setup from
``scan_en``, whose paths had led the timing-driven placer. It reached
-185.1 ps, -89.2 ns and 1,082 failing endpoints before the tree.

Global routing after the tree had no overflow, with 16.3% of the resources
used (38% on M2) over 563 mm of wire.

Not judged here: the shift mode, the port register window and parasitics
from the routed layout.
