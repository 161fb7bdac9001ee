.. ----------------------------------------------------------------------------
.. grt_4.rst    global route of cts-4
.. ----------------------------------------------------------------------------

================================
grt-4: global route of cts-4
================================

The database of cts-4 was routed globally with the layer adjustments that
``flow/grt_layers.tcl`` now sets ahead of the stage: 0.50 on M2, 0.40 on M3
and 0.15 on M4 to M7, against the platform's 0.25 on every layer at grt-3.
route-1 had met 23,620 markers at its first detailed iteration, most of them
M2 end-of-line and M3 spacing where the cells' pins lie, and spent 2 h 56 min
in detailed routing. The stage then repaired setup and hold on global-route
parasitics, as before, and reported the port-register skew. It took 502 s at
a peak of 2.9 GB (grt-3: 1,561 s), since the clock stage had already repaired
on the same kind of parasitics.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              499110        205370           41.15%             0 /  0 /  0
   M3              778022        295819           38.02%             0 /  0 /  0
   M4              874262        126991           14.53%             0 /  0 /  0
   M5              918087         84875            9.24%             0 /  0 /  0
   M6              661770         75785           11.45%             0 /  0 /  0
   M7              669721          4595            0.69%             0 /  0 /  0
   Total          4400972        793435           18.03%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 605479 um
   [INFO RSZ-0094] Found 161 endpoints with setup violations.
       final | ... |    0.030 |        0.0 |        0.0 |      0 | u_proposal_seq.g_entry\[13\].floor_row\[3\]$_DFF_P_/D
   [INFO RSZ-0046] Found 209 endpoints with hold violations.
           0 | ... |  -9.211 | -286.113 | u_kept_store.u_ram/wdata_in[58]
       final | ... |   5.000 |   0.000 | u_nms.u_iou.area_i_4[2]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 252 hold buffers.
   port skew: global route clk, mean 551.0 ps over 10921 registers, 582 port registers, worst 28.0 ps (u_frame_ctrl.clock_enable$_DFF_P_), 0 over 50 ps
   port skew: global route ring_clk, mean 249.9 ps over 802 registers, 153 port registers, worst 28.4 ps (u_cfg_ring.header[0]$_DFF_P_), 0 over 50 ps

The adjustments moved about 86,000 units of demand from M2 and M3 to M4 and
M5, with no overflow. The flow's figures against grt-3 are in the table.

.. table:: grt-4 against grt-3 (flow figures, global-route parasitics)

   ==============================  ===========  ===========
   Figure                          grt-3        grt-4
   ==============================  ===========  ===========
   Demand M2 / M3                  247,783 /    205,370 /
                                   339,463      295,819
   Demand M4 / M5 / M6             84,269 /     126,991 /
                                   63,038 /     84,875 /
                                   71,026       75,785
   Wire length                     616,445 um   605,479 um
   Setup ends before repair        189          161
   Hold ends before repair         328          209
   Setup after repair              +0.09        +0.03
   Hold after repair               +5.0         +5.0
   Port skew clk / ring_clk        -            28.0 / 28.4
   Stage time                      1,561 s      502 s
   ==============================  ===========  ===========

The port skew here is the flow's own figure at the slow corner, on
global-route parasitics, with the registers on data-port paths (scan ports,
resets and clocks aside) against the mean of all registers of the clock
(``flow/port_skew.tcl``). Sign-off's own figure comes from extracted wires;
the power of the new clock structure needs routed wires, since the sign-off
power check extracts them and refuses a database without them.
