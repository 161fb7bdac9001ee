.. ----------------------------------------------------------------------------
.. cts_3.rst    clock tree and repair of place-4
.. ----------------------------------------------------------------------------

=====================================
cts-3: clock tree and repair of place-4
=====================================

The database of place-4 (RTL of 5471e3c) went through the same clock stage
as cts-2, unchanged: a tree built without insertion delays, the twelve macro
clock pins hung on the nearest register of their old net, balancing by
measurement, then repair at both corners with a hold margin of 5 ps. The stage
took 550 s with 6 threads, 247 s of it in ``repair_timing``.

.. code-block:: text

   clock: 12 macro clock pins taken off the tree
   clock: clk median register arrival 542.5 ps, 10921 registers, 568 sinks, 328 delay buffers
   clock: ring_clk median register arrival 219.6 ps, 802 registers, 59 sinks, 12 delay buffers
   clock: clk median register arrival 531.0 ps, 10921 registers, 568 sinks, 72 delay buffers
   clock: ring_clk median register arrival 220.2 ps, 802 registers, 59 sinks, 0 delay buffers
   [INFO RSZ-0094] Found 205 endpoints with setup violations.
          0* | ... |  -99.229 |    -1325.5 |    -3374.7 |    205 | u_topk_sorter.g_group\[0\].u_gate_key.u_icg/ENA
       final | ... |    0.145 |        0.0 |        0.0 |      0 | u_lerp_slot_0.g_lane\[1\].vertical_product\[17\]$_DFF_P_/D
   [INFO RSZ-0046] Found 3947 endpoints with hold violations.
           0 | ... | -81.356 | -38840.449 | u_box_decode.table_w_1[2]$_DFF_P_/SI
       final | ... |   5.007 |      0.000 | u_proposal_seq.g_entry[12].slot[4]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 6584 hold buffers.

Against cts-2, the setup repair started from 205 failing ends instead of 543
(TNS -3.4 ns instead of -6.7 ns), since the placement of the new RTL had met
all but the proposal sequencer's paths, and hold repair needed 6,584 buffers
instead of 7,633. The worst setup end before repair is again a clock gate's
enable, whose setup check lies early in the cycle. Both figures are the
flow's own, with placement parasitics and the clock wires at the M5
resistance.
