.. ----------------------------------------------------------------------------
.. grt_5.rst    global route of cts-5
.. ----------------------------------------------------------------------------

================================
grt-5: global route of cts-5
================================

The database of cts-5 was routed globally with the layer settings of grt-4,
repaired on global-route parasitics and measured for port-register skew. The
stage took 619 s at a peak of 2 GB (8 threads).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              499110        205091           41.09%             0 /  0 /  0
   M3              778022        296314           38.09%             0 /  0 /  0
   M4              874262        127116           14.54%             0 /  0 /  0
   M5              918087         84160            9.17%             0 /  0 /  0
   M6              661770         76115           11.50%             0 /  0 /  0
   M7              669721          4869            0.73%             0 /  0 /  0
   Total          4400972        793665           18.03%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 605527 um
   [INFO RSZ-0094] Found 127 endpoints with setup violations.
       final | ... |    0.025 |        0.0 |        0.0 |      0 | u_box_decode.exp_h_2\[15\]$_DFF_P_/D
   [INFO RSZ-0046] Found 226 endpoints with hold violations.
           0 | ... | -14.532 | -500.563 | u_box_decode.half_h_high_3[15]$_DFF_P_/SI
       final | ... |   5.005 |   0.000 | u_box_decode.center_x_1[9]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 285 hold buffers.
   port skew: global route clk, mean 550.8 ps over 10921 registers, 582 port registers, worst 39.0 ps (u_rpn_intake.rpn_tready$_SDFF_PP0_), 0 over 50 ps
   port skew: global route ring_clk, mean 249.7 ps over 802 registers, 153 port registers, worst 30.0 ps (u_cfg_regs.copy_state[0]$_SDFFE_PP0P_), 0 over 50 ps

The repair finished what the clock stage had left (hold -11.1 ps there) with
285 buffers; with cts-5's 933, the design has 1,218 hold buffers from these
two stages, against 4,383 hold cells in signoff-2. The worst port register is
now ``u_rpn_intake.rpn_tready``, one of the 14 registers on the chain whose
last stage became a BUFx4: it arrives earlier than before (28.0 ps worst at
grt-4). The ECO stage trims or delays port registers only if the extracted
skew exceeds 40 ps.

.. table:: grt-5 against grt-4 (flow figures, global-route parasitics)

   ==============================  ===========  ===========
   Figure                          grt-4        grt-5
   ==============================  ===========  ===========
   Demand M2 / M3                  205,370 /    205,091 /
                                   295,819      296,314
   Wire length                     605,479 um   605,527 um
   Setup ends before repair        161          127
   Hold ends before repair         209          226
   Setup after repair              +0.03        +0.025
   Hold after repair               +5.0         +5.0
   Port skew clk / ring_clk        28.0 / 28.4  39.0 / 30.0
   Stage time                      502 s        619 s
   ==============================  ===========  ===========
