.. ----------------------------------------------------------------------------
.. cts_5.rst    clock tree with the chain-end fix, and a trial with small sink buffers
.. ----------------------------------------------------------------------------

====================================================================
cts-5: chain ends that drive their loads, and a sink-buffer trial
====================================================================

The clock stage ran again from the placement of cts-4 (placement and grid
were unchanged; the floorplan stage reran for a comment in
``flow/macro_place.tcl`` and gave the same database) with the fix that
signoff-2's clock-slew miss called for: each balancing chain is drawn with
its BUFx2 stages first and its BUFx4 last, so that the BUFx4, which
``insert_buffer`` places next to the loads, is the stage that drives them.
In signoff-2 the BUFx4 had ended at the chain's input and a BUFx2 drove 14
register clock pins (75.6 ps at TT).

The stage took 2,403 s at a peak of 2 GB (8 threads; the machine was also
running the trial below and an ECO trial).

.. code-block:: text

   clock: clk before balancing, global-route parasitics, 10921 registers, mean 541.0 ps, min 162.3, max 623.7
   clock: clk balanced, global-route parasitics, 10921 registers, mean 549.7 ps, min 510.6, max 605.7
   clock: ring_clk balanced, global-route parasitics, 802 registers, mean 249.2 ps, min 217.5, max 280.4
   clock: clk balanced, placement estimate with M5 clock wires, 10921 registers, mean 533.4 ps, min 491.7, max 598.4
   [INFO RSZ-0094] Found 775 endpoints with setup violations.
       final | ... |    0.004 |        0.0 |        0.0 |      0 | u_proposal_seq.g_entry\[4\].top_row\[8\]$_DFF_P_/D
   [INFO RSZ-0046] Found 2186 endpoints with hold violations.
       final | ... | -11.077 | -160.853 | u_box_decode.half_h_high_3[15]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 933 hold buffers.

The hold repair behaved differently from cts-4, which ended at +5.0 ps with
4,131 buffers: it first inserted about 3,000 buffers while one scan input
(``u_topk_sorter.g_group[3].g_entry[12].below_tag[2]``) stayed at -60.3 ps,
then began again from 140 buffers and stopped at -11.1 ps with 933. The
global-route stage (grt-5) repaired the rest. Why the repair restarted was
not traced.

Clock slew, estimated
=====================

Register and gate clock pins at TT with the placement estimate and M5 clock
wires (the sign-off figure comes from extraction, which signoff-2 found
faster than this estimate):

.. table:: Clock slew at TT, placement estimate

   ========================  ==========================  =========================
   Figure                    cts-4 (signoff-2)           cts-5
   ========================  ==========================  =========================
   Worst clock-pin slew      82.5 ps, 14 pins behind     79.8 ps, a unit gate on an
                             chain ``clkdelay_358``      SRAM leaf (``clknet_leaf_46``)
   Pins over 55 ps           21                          8
   ========================  ==========================  =========================

The chain's 14 pins are gone from the list. The remaining pins over 55 ps are
unit gates on the leaves that also carry SRAM clock pins; cts-4 had the same
pins at the same estimates, and signoff-2 passed them after extraction.

Trial: BUFx4 sink buffers (third partial-load attempt)
======================================================

partial load misses its target by 1.3 points (46.3% in signoff-2). The
estimate of this stage splits the clock network's power at TT, with every
clock net toggling every cycle, into cells that run at partial load (no unit
gate above them) and cells behind a unit gate. Against signoff-2's measured
groups, the cells behind unit gates toggle 35% of the time at partial load.
The tree's sink buffers are BUFx12 (1,431 in signoff-2), whose internal power
was 1.11 mW of the 2.70 mW that the tree draws at partial load. The trial
built the tree with ``-sink_clustering_buffer BUFx4_ASAP7_75t_L`` and
otherwise the same configuration, in a build folder of its own.

.. table:: Clock power estimate, mW at TT, all clock nets toggling

   =============================  =========  =========  =========
   Cells                          cts-4      cts-5      trial
   =============================  =========  =========  =========
   Tree buffers, no unit gate     1.599      1.601      1.277
   Chains, no unit gate           0.636      0.666      0.830
   Dummy loads, no unit gate      0.152      0.152      0.099
   Tree buffers behind gates      2.216      2.216      2.291
   Chains behind gates            0.093      0.100      0.134
   Dummy loads behind gates       0.482      0.482      0.685
   Partial-load ratio, estimate   46.3       46.4       45.4
   =============================  =========  =========  =========

The ratio estimate moves signoff-2's measured partial and full standard-cell
power by the differences of the table (cells with no unit gate at full
weight, cells behind gates at 35% for partial load). The smaller sink buffers
saved 0.32 mW above the gates, but the tree needed 247 more buffers, the
balance more chains and dummy loads, and the estimate stayed above 45%. The
trial also broke the clock: a register clock pin at 245.5 ps of estimated
slew (16 pins over 55 ps), register arrivals up to 635.1 ps (605.7 here), and
its hold repair stopped at -23.9 ps with 1,899 buffers. It was not routed.
