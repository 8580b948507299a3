First full route of the frozen RTL
==================================

This is the first run of the whole block to a routed database, on the outline
fixed at RTL freeze (243.432 x 152.82 um die, 241.272 x 150.66 um core) and
with every table pin on an M4 track. Flow of commit 165c2d6, RTL of b4e6dc9,
12 threads, `make route` after `make grt`.

Placement and clock tree
------------------------

Synthesis gave 92,280 cells and 19,281 um2 with the macros, 53.0% of the
core. Global placement took 15 minutes and ended with every endpoint met on
ideal clocks (worst setup slack +25.6 ps at SS). The clock tree step took the
eight memory clock pins off the tree, built it, hung them on register leaves
and repaired at both corners with the SDC read again::

   [INFO FLW-0921] 8 memory clock pins taken off the tree
   [INFO RSZ-0046] Found 2902 endpoints with hold violations.
       final |  37 | 4927 |  0 |  +1.8% |  10.001 |  0.000 | u_ring_registers.u_event[4].u_word[2].data[22]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 4927 hold buffers.
   tns max 0.00
   wns max 0.00

Global route
------------

Global routing found no overflow. Repair on its parasitics met setup with five
buffers and two swaps (-24.2 ps before, +5.4 ps after) and hold with 165 more
buffers, 98,768 cells in all::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              765135        281749           36.82%             0 /  0 /  0
   M3             1019991        275739           27.03%             0 /  0 /  0
   M4              780571        105870           13.56%             0 /  0 /  0
   M5              839873         20479            2.44%             0 /  0 /  0
   M6              607418         18143            2.99%             0 /  0 /  0
   M7              542137           390            0.07%             0 /  0 /  0
   Total          4555125        702370           15.42%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 547207 um

`make check-targets` and `make check-scan` on this database::

   FIGURE vt_slvt_pct 21.46
   FIGURE vt_lvt_pct 16.49
   FIGURE vt_rvt_pct 62.05
   FIGURE utilisation_pct 57.13
   FIGURE port_skew_bus_in_slow_ps 22.0
   FIGURE port_skew_loopback_in_slow_ps 34.7
   FIGURE port_skew_ring_in_slow_ps 195.8
   SCAN PASS: 16 chains shift from scan_in to scan_out, 8431 registers

The port windows are judged against the mean arrival of each clock (47 ps on
``core_clk``, 5% of 8 ns on ``ring_clk``). The sign-off check
`signoff run --only placement,macros,grid,size -D stage=5_1_grt` passed all
but the grid, whose 20,030 supply pins of late cells are tied only by the
final stage's global_connect.
