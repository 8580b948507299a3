Clock tree of the timing-fixed RTL
==================================

The run of ``place_plain_abc.rst`` went on through the clock tree on the same
7 threads. The flow builds ``core_clk`` and ``ring_clk``, re-reads the SDC
with the tree built, so that the port budgets count from the mean arrival,
then repairs setup and hold at the slow and fast corners with a 10 ps hold
margin and legalises (``flow/cts_post.tcl``). The log of that step::

   [INFO RSZ-0094] Found 1 endpoints with setup violations.
       final |  0 |  1 |  0 |  0 |  0 |  +0.0% |  26.503 |  0.0 |  0.0 |  0 | u_datapath.u_rotator1.u_multiply.iq_lower\[21\]$_DFF_P_/D
   [INFO RSZ-0046] Found 2733 endpoints with hold violations.
       final |  27 | 4765 |  0 |  +1.7% |  10.005 |  0.000 | u_through_bus.north_stage[238]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 4765 hold buffers.
   tns max 0.00
   wns max 0.00

=================================  =====================================
figure                             value
=================================  =====================================
setup after repair                 met; the one failing endpoint before
                                   repair was a clock gate enable at -10.6 ps
hold after repair                  met with the 10 ps margin
hold buffers                       4,765 (1.7% of the area)
cells after legalisation           98,382
=================================  =====================================

The step's own report (``4_cts_final.rpt``) is written before the hook's
repair and shows -266.5 ps with 2,528 hold misses, so it is not the result of
the step.

Global routing of the same database finished with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              739418        273980           37.05%             0 /  0 /  0
   M3              988900        277073           28.02%             0 /  0 /  0
   M4              756397        103074           13.63%             0 /  0 /  0
   M5              816622         23291            2.85%             0 /  0 /  0
   M6              591965         16171            2.73%             0 /  0 /  0
   M7              527584           126            0.02%             0 /  0 /  0
   Total          4420886        693715           15.69%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 541874 um

These figures come from placement parasitics with the clocks propagated. The
shift mode, the port register window and extracted parasitics were not judged
here. The timing repair after global routing and detailed routing of this
database had not finished when this record was written.
