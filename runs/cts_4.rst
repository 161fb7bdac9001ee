.. ----------------------------------------------------------------------------
.. cts_4.rst    clock tree of the new clock structure
.. ----------------------------------------------------------------------------

===========================================
cts-4: clock structure balanced on wires
===========================================

The frozen RTL (5471e3c) was laid out again from synthesis on a new machine
with the flow of commit f8ff594: synthesis 196 s, floorplan 37 s, grid 11 s,
placement 377 s (8 threads). The clock stage then ran with three changes
against cts-3, each aimed at a miss of signoff-1.

1. Balancing on global-route parasitics. After the tree, the design is routed
   globally with the stage's own layer settings and every balancing pass is
   measured on those wires; the chains are routed again before the next pass.
2. Delay behind the unit gates. A gate's chain now sits on its gated clock, so
   it stops with its unit, unless the gate's enable has less than 40 ps of
   setup slack (behind the gate, the refill intake's entry gates had missed by
   27.6 ps at the enable in a trial of this stage). Chains are BUFx2 with a
   BUFx4 last.
3. Scan chains walked by clock leaf. Each chain keeps its flops but is
   re-stitched leaf by leaf, so that most hops share their clock path up to
   the leaf buffer and the 5% derates no longer split them.

The stage took 1,901 s at a peak of 2 GB, 1,677 s of it in repair on
global-route parasitics (cts-3 repaired on placement estimates in 247 s).

.. code-block:: text

   scan: 16 chains walked leaf by leaf, hops between clock leaves 7714 before, 2127 after, 0 buffers swept
   clock: clk balanced, global-route parasitics, 10921 registers, mean 550.1 ps, min 521.7, max 605.2
   clock: ring_clk balanced, global-route parasitics, 802 registers, mean 249.6 ps, min 219.0, max 280.6
   clock: clk balanced, placement estimate with M5 clock wires, 10921 registers, mean 533.6 ps, min 506.2, max 598.3
   [INFO RSZ-0094] Found 771 endpoints with setup violations.
       final |  ... |    0.002 |        0.0 |        0.0 |      0 | u_proposal_seq.g_entry\[12\].top_row\[9\]$_DFF_P_/D
   [INFO RSZ-0046] Found 2180 endpoints with hold violations.
       final |  ... |   5.004 |   0.000 | u_kept_store.u_ram/wdata_in[33]
   [INFO RSZ-0032] Inserted 4131 hold buffers.

The stage's own count of delay buffers adds each sink's stages, so it counts
a shared chain once per sink. Counted in the database, the clock has 463
delay buffers (295 BUFx2, 168 BUFx4): 117 in 69 chains behind unit gates and
346 in 79 chains ahead of free registers and of the gates kept ahead.

.. table:: cts-4 against cts-3 (flow figures)

   ==================================  ==============  ==============
   Figure                              cts-3           cts-4
   ==================================  ==============  ==============
   Parasitics of balance and repair    placement, M5   global route
   Clock arrival at registers, SS      531 ps median   550.1 ps mean
   Delay buffers                       400 BUFx4       463, 295 BUFx2
   Delay buffers behind unit gates     0               117
   Hold ends before repair             3,947           2,180
   Hold buffers                        6,584           4,131
   Setup / hold after repair           +0.1 / +5.0     +0.0 / +5.0
   ==================================  ==============  ==============

The placement estimate with the clock wires at the M5 resistance gives a
mean 16.5 ps under the global-route one, so the two estimates agree within
3%. signoff-1 found the routed clock of cts-3 at a 457 ps mean, 14% under
its estimate; whether the global-route estimate closes that gap is judged on
this run's extraction (the ECO stage prints both).
