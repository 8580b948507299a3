First synthesis and the number of memory taps
=============================================

The first synthesis of the whole block ran on the RTL of commit ad24af8 with
the project's synthesis script (flow/synth.tcl: flat, fast-adder map, ICG
inference, DFFHQx4 barred so that every register has a scan twin, LVT, RVT and
SLVT cells at the slow corner). It gave:

=====================================  ==========
figure                                 value
=====================================  ==========
cells                                  89,755
cell area with macros                  18,672 um2
macro area (3 tables, 2 captures)      7,617 um2
standard cell area                     11,055 um2
registers                              7,577
inferred clock gates                   55
=====================================  ==========

The plan's estimate was 50,000 cells and 6,400 um2. Most of the difference is
arithmetic that the estimate undercounted: the largest cell types were
XNOR2 (14,310), MAJ (6,826) and XOR2 (4,114), which are the partial-product
arrays of 36 multipliers (eight in the rotators, twelve in the predistorter,
eight in the interpolator, four in the oscillator corrections and four in the
squares).

The taps may be set from 2 to 4. A synthesis of the datapath alone gives about
8,000 cells for each tap (its multipliers, address and power registers), so
M = 2 would give about 82,000 cells and M = 4 about 98,000. Neither comes near
50,000. M stays at 3, the value that keeps the five memories that the
requirements state, at about 9% more cells than M = 2.

The outline follows from the measured cell area: (11,055 + 7,617) / 0.53 =
35,230 um2 of core, which at 1.6:1 is 238 x 149 um. The capture memories
(166.6 um) leave a through-bus strip of 71 um east of them.
