.. ----------------------------------------------------------------------------
.. route_3.rst    detailed route of grt-5
.. ----------------------------------------------------------------------------

================================
route-3: detailed route of grt-5
================================

The grt-5 database was routed in detail on M2 to M7 with 12 threads and the
settings of route-2, then filled. The stage took 5,072 s at a peak of 33 GB,
1 h 19 min 36 s of it in detailed routing (route-2: 1 h 11 min). The machine
also ran the gate-level latency simulation on three cores during this stage.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20675.     (iteration 0, 22.5 min)
   [INFO DRT-0199]   Number of violations = 1900.      (iteration 1, 31.8 min)
   [INFO DRT-0199]   Number of violations = 887.       (iteration 2, 14.7 min)
   [INFO DRT-0199]   Number of violations = 41.        (iteration 3, 6.4 min)
   [INFO DRT-0199]   Number of violations = 4.         (iterations 4 and 5, guide tiles)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 6, stubborn tiles, 2.1 min)
   Total wire length = 454425 um.
   Total number of vias = 881028.

The ECO stage then extracted the routed database in a session of its own:

.. code-block:: text

   eco: routed, extracted clk, 10921 registers, mean 483.9 ps, min 456.5, max 536.8
   eco: routed, extracted ring_clk, 802 registers, mean 219.1 ps, min 192.0, max 246.2
   port skew: routed, extracted clk, ... 582 port registers, worst 26.8 ps (u_rpn_intake.rpn_tready$_SDFF_PP0_), 0 over 50 ps
   port skew: routed, extracted ring_clk, ... 153 port registers, worst 27.1 ps (u_cfg_regs.copy_state[0]$_SDFFE_PP0P_), 0 over 50 ps
   eco: routed setup 15.9 ps (0 ends), hold -14.1 ps (67 ends)

.. table:: route-3 against route-2

   ==============================  ===========  ===========
   Figure                          route-2      route-3
   ==============================  ===========  ===========
   Markers, iteration 0 / 1 / 2    21,032 /     20,675 /
                                   1,868 / 910  1,900 / 887
   Wire length                     454,213 um   454,425 um
   Vias                            880,569      881,028
   Extracted clk mean              484.7 ps     483.9 ps
   Port skew clk / ring_clk        30.1 / 25.9  26.8 / 27.1
   Setup, extracted, flow          +6.7         +15.9
   Hold, extracted, flow           -15.6 (18)   -14.1 (67)
   ==============================  ===========  ===========

The extracted clock is again 12% faster than its global-route estimate
(483.9 against 550.8 ps), and the port skew fell from 39.0 ps at grt-5 to
26.8 ps extracted: the port register that led it at the global route sits
on the chain whose last stage became a BUFx4.
