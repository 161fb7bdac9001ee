.. ----------------------------------------------------------------------------
.. signoff_5.rst    layout of the repaired RTL, make signoff from a clean clone
.. ----------------------------------------------------------------------------

=====================================================
signoff-5: the layout of the repaired RTL
=====================================================

``make signoff`` was started at 04:51:12 in a clean clone of commit 7a980d4
(the RTL of the three repairs of record ``repair_1.rst`` and the flow of
commit 433af6c), with an empty build folder and an empty HOME, on the machine
of 15 cores and 48 GB. Its ECO stage runs the ``flow/eco.tcl`` and
``flow/eco_vt.tcl`` of commit 90c8bef, copied into the clone before that stage
started: the ECO then mends slew by SLVT swaps too, and takes the no-route
path up to 45 ps of the flow's port-skew measure. The clock stage has neither
the leaf buffers of commit 80157a0 nor the chain ends of commit 8366beb,
which came after it had started.

1. Stages
=========

.. table:: Stage times and figures

   ============  ========  =======  ==============================================================
   Stage         Time (s)  Peak     Figures
   ============  ========  =======  ==============================================================
   synthesis          490  0.5 GB
   floorplan          109  0.9 GB   floorplan 90 s, grid 19 s
   placement          962  1.7 GB
   clock tree       6,732  2.9 GB   setup repair of 681 ends to +10.1 ps (134 buffers, 176
                                    resized); hold repair of 3,132 ends to +12.0 ps (480 hold
                                    buffers), area +3.2%
   global route     1,107  3.1 GB   no overflow; 61 slew and 27 capacitance misses mended (230
                                    buffers); setup +10.2 ps, hold +12.0 ps; port skew 43.0 ps
                                    (clk, 613 port registers), 29.4 ps (ring_clk)
   ============  ========  =======  ==============================================================

.. code-block:: text

   clock: clk before balancing, global-route parasitics, 10926 registers, mean 514.3 ps, min 126.9, max 644.4
   scan: 16 chains walked leaf by leaf, latest first, hops between clock leaves 7653 before, 2116 after, 0 buffers swept
   clock: clk balanced, global-route parasitics, 10926 registers, mean 544.9 ps, min 465.1, max 628.6
   clock: ring_clk balanced, global-route parasitics, 803 registers, mean 222.8 ps, min 150.5, max 252.2
   port skew: global route clk, mean 545.5 ps over 10926 registers, 613 port registers, worst 43.0 ps (u_lerp_slot_0.g_lane[2].vertical_product[6]$_DFF_P_), 0 over 50 ps
   port skew: global route ring_clk, mean 220.0 ps over 803 registers, 153 port registers, worst 29.4 ps (u_cfg_ring.ring_out_valid$_SDFF_PP0_), 0 over 50 ps

The chain heads sit 0.0 to 2.4 ps from the ``clk`` mean (10.6 ps on
``ring_clk``). The worst port register at global route is the last flop of
chain 14, which the clock stage of this commit kept from the location stitch.

2. Detailed route and ECO
=========================

The detailed route took 11,012 s on 12 threads (peak 33 GB; route-4: 6,142
s), with a trial clock stage beside it at low priority until 08:14, and ended
clean: 22,228 / 2,408 / 1,261 / 9 / 3 / 3 / 0 markers over seven iterations
(route-4: 21,757 / 1,956 / 975 / 23 / 1 / 1 / 0).

The ECO stage extracted the routed design and read:

.. code-block:: text

   port skew: routed, extracted clk, mean 547.7 ps over 10926 registers, 613 port registers, worst 40.0 ps (u_lerp_slot_0.g_lane[2].vertical_product[6]$_DFF_P_), 0 over 50 ps
   port skew: routed, extracted ring_clk, mean 222.0 ps over 803 registers, 153 port registers, worst 31.6 ps (u_cfg_regs.working_image_height[10]$_DFF_P_), 0 over 50 ps
   eco: 5 max slew violations
   eco: routed setup -24.6 ps (2 ends), hold -9.2 ps (8 ends)
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Hold had been left at +12.0 ps at global route, so the extraction read up to
21 ps worse on 8 ends (signoff-4: 10 ps worse). With hold missed, the stage
took the full repair, whose clock-chain trim starts above 40 ps of port skew.
The 40.0 ps read here started it, and removing a routed chain stage stopped
the incremental global route with GRT-0703, the trap that the trim's bound
was meant to avoid. ``make signoff`` ended there with exit status 2 after
20,674 s, so signoff-5 has no final database, views, sign-off verdict or own
checks.

Commit 3f0f139 starts the trims and the port delays of the full repair only
above the 45 ps bound of the no-route path. The stage must run again from
this route's database (``5_3_fillcell.odb``); then it repairs hold and routes
the whole design again.

3. Not done
===========

The ECO, final, views, sign-off run, own checks, power ratios and scan shift
of signoff-5 were not reached. The ends behind the extracted setup and hold
misses were not read.
