.. ----------------------------------------------------------------------------
.. eco_3.rst    hold ECO on route-3 with the whole design routed again
.. ----------------------------------------------------------------------------

==============================================================
eco-3: hold ECO on route-3, the whole design routed again
==============================================================

The ECO stage of commit d69aa66 read route-3's routed and filled database,
extracted it in a session of its own, repaired on those parasitics with a
hold margin of 10 ps, then took out every signal wire and routed the whole
design again on the guides of its own global route, with the route stage's
layer settings, arguments and antenna repair (eco-2 gives the reasons). It
took 5,140 s at a peak of 37 GB (12 threads), 1 h 15 min 39 s of it in
detailed routing.

.. code-block:: text

   eco: routed setup 15.9 ps (0 ends), hold -14.1 ps (67 ends)
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 1460 endpoints with hold violations.
           0 | ... | -14.072 | -240.796 | u_rpn_intake.resync_q$_SDFFE_PP1P_/D
       final | ... |  10.005 |    0.000 | u_bank_2.u_ram/wd_in[18]
   eco: 1217 new or resized cells, the wires of all 93400 routed nets taken out
   [INFO DRT-0199]   Number of violations = 20771.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 1861.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 889.       (iteration 2)
   [INFO DRT-0199]   Number of violations = 22.        (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 6, stubborn tiles)
   [INFO ANT-0002] Found 0 net violations.
   eco: repaired setup 9.9 ps (0 ends), hold 2.9 ps (0 ends)
   port skew: repaired, extracted clk, ... 582 port registers, worst 27.4 ps (u_rpn_intake.rpn_tready$_SDFF_PP0_), 0 over 50 ps
   port skew: repaired, extracted ring_clk, ... 153 port registers, worst 26.6 ps (u_cfg_regs.copy_state[0]$_SDFFE_PP0P_), 0 over 50 ps

The router went through the same iterations as the route stage (route-3:
20,675, 1,900, 887, 41 markers) and ended clean. Routing every net again
moved the hold slack from the repaired +10.0 ps to +2.9 ps, which the 10 ps
margin had been set to absorb; setup fell from +15.9 to +9.9 ps with the hold
cells.

.. table:: eco-3 against eco-1 (flow figures, extracted)

   ==============================  ===============  ===============
   Figure                          eco-1            eco-3
   ==============================  ===============  ===============
   Database                        route-2          route-3
   Hold ends before repair         284 (at 5 ps)    1,460 (at 10 ps)
   Worst hold before / after       -15.6 / -15.6    -14.1 / +2.9
   Setup after                     +6.7             +9.9
   Repair                          off              1,217 cells
   Route after the repair          none             whole design,
                                                    0 markers
   Port skew clk / ring_clk        30.1 / 25.9      27.4 / 26.6
   Stage time                      138 s            5,140 s
   ==============================  ===============  ===============
