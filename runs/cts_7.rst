.. ----------------------------------------------------------------------------
.. cts_7.rst    unit-gate tree on extraction-fitted wires, chains by arrival
.. ----------------------------------------------------------------------------

=================================================================
cts-7 and grt-7: the unit-gate tree on wires fitted to extraction
=================================================================

cts-7 is cts-6's structure (same RTL, no cell changed by the assertions merged
since) with two changes of the flow at commit 278fde0:

- The clock and global-route stages estimate wires with the layer parasitics
  of ``flow/wire_rc.tcl``, fitted to the extraction of route-3 (record
  ``wire_rc``), in place of the platform's, whose clock read 14% slow. The
  clock stage reads the SDC again on the balanced tree, so that the port
  budgets' reference registers sit at the register mean.
- Scan chains are walked again after balancing, latest clock leaves first in
  bins of 20 ps, so that a hop between bins always reaches an earlier clock.

The build folder was a fresh one, from synthesis on.

1. Clock stage
==============

.. code-block:: text

   clock: clk before balancing, global-route parasitics, 10918 registers, mean 521.2 ps, min 126.0, max 635.9
   scan: 16 chains walked leaf by leaf, latest first, hops between clock leaves 7820 before, 2135 after, 0 buffers swept
   clock: clk balanced, global-route parasitics, 10918 registers, mean 551.1 ps, min 470.9, max 616.3
   clock: ring_clk balanced, global-route parasitics, 802 registers, mean 215.8 ps, min 149.6, max 245.0
   [INFO RSZ-0094] Found 172 endpoints with setup violations.
       final | ... |    0.441 |        0.0 |        0.0 |      0 | u_nms.u_iou.threshold_i...
   [INFO RSZ-0046] Found 2236 endpoints with hold violations.
       final | ... | -10.496 | -23.427 | u_cfg_regs.committed[313]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 85 hold buffers.

On the fitted wires the registers spread over 145 ps (172 in cts-6) around a
mean of 551.1 ps. Setup repair met 172 ends (350 in cts-6) and hold repair
2,236 (2,813). The hold repair again ran a first pass of about 2,700 buffers
that stayed at one scan input, then began again; its message counts only the
second pass, and it stopped at -10.5 ps. The stage took 3,482 s (cts-6: 4,361
s), 3,018 s of it in the repair.

2. Global route
===============

The global-route stage took 571 s with no overflow. It repaired 19 setup ends
(25 buffers) and 181 hold ends (168 buffers) and ended at +0.06 ps setup and
+5.0 ps hold. Port skew on the global route is 10.3 ps for ``clk`` and 30.8 ps
for ``ring_clk`` (cts-6: 22.0 and 37.8).

3. Power estimate
=================

The estimate of ``make power-estimate`` at the clock stage, by group and place
in the clock network:

.. table:: cts-7 estimate, mW at TT


   =======================  ==========================  =========  =======  ==========  =======  ==============
   group                    place in the clock network  instances  full mW  partial mW  idle mW  partial/full %
   =======================  ==========================  =========  =======  ==========  =======  ==============
   balancing chains                  below a unit gate        269    0.177       0.079    0.002            44.4
   balancing chains           below the root gate only        241    0.462       0.445    0.000            96.4
   balancing chains                    on clk, no gate        136    0.233       0.233    0.233           100.0
   balancing chains               on ring_clk, no gate         12    0.006       0.006    0.006           100.0
   clock buffers and loads           below a unit gate       2510    3.210       1.118    0.022            34.8
   clock buffers and loads    below the root gate only         39    0.355       0.342    0.000            96.4
   clock buffers and loads             on clk, no gate          8    0.054       0.054    0.054           100.0
   clock buffers and loads        on ring_clk, no gate         16    0.030       0.030    0.030           100.0
   clock gates                       below a unit gate        216    0.205       0.074    0.001            36.0
   clock gates                below the root gate only         47    0.041       0.030    0.000            71.7
   clock gates                         on clk, no gate          9    0.007       0.007    0.004           101.9
   clock gates                    on ring_clk, no gate         39    0.004       0.004    0.004           100.0
   flops                             below a unit gate      11553    4.078       1.418    0.036            34.8
   flops                      below the root gate only        109    0.143       0.135    0.000            94.1
   flops                               on clk, no gate         38    0.049       0.049    0.048           100.4
   flops                          on ring_clk, no gate         20    0.005       0.005    0.005           100.0
   hold buffers                 not on a clock network       5586    0.340       0.234    0.008            68.8
   logic                        not on a clock network      75026    6.173       2.019    0.184            32.7
   tap, fill and decap          not on a clock network       4878    0.000       0.000    0.000               -
   standard cells                                          100752   15.573       6.282    0.639            40.3
   =======================  ==========================  =========  =======  ==========  =======  ==============

.. table:: Estimates against release 1.0

   ==================================  ===========  ============  ============  ============  ============
   Figure                              signoff-3    cts-5         grt-6         cts-7         grt-7
                                       (measured)   (estimate)    (estimate)    (estimate)    (estimate)
   ==================================  ===========  ============  ============  ============  ============
   Full load, mW                       16.143       16.190        15.403        15.573        15.609
   Partial load, mW                    7.503        7.455         6.300         6.282         6.296
   Partial-load ratio                  46.5%        46.1%         40.9%         40.3%         40.3%
   Idle ratio                          3.6%         -             4.5%          4.1%          4.1%
   ==================================  ===========  ============  ============  ============  ============

The chains on always-running nets draw 0.68 mW at partial load (0.75 in
cts-6), since the fitted wires put the median 75 ps earlier. The estimate
reads 0.4 points below measurement on release 1.0's tree (46.1% against
46.5%).

Not checked: the routed and extracted power of either tree. A detailed route
of grt-6 was started and stopped by the machine's memory limit, so no routed
figure exists for release 1.1 yet.
