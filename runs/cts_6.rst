.. ----------------------------------------------------------------------------
.. cts_6.rst    clock tree with unit gates, and its power estimate
.. ----------------------------------------------------------------------------

=========================================================
cts-6 and grt-6: unit clock gates, estimated at 40.9%
=========================================================

power-1 found 3.04 of the 7.50 mW of signoff-3's partial-load power above the
unit gates, where the root gate runs 96% of the cycles. This run is the first
full layout of the structure designed from that record (specification,
sections 7.1 and 7.2): a unit gate at the root of each of 21 units (both lerp
slots, the crossbar, arbiter, sample generator, bin sum, reorder hold, box
decode, IoU, level assignment, NMS, sorter, proposal sequencer and the eight
bank register sets), a gate for each macro clock pin, and balancing chains
only below gates, except where a register on an always-running net needs one
for setup or port skew. The RTL is that of commit 8b09756 (the isolation
assertions merged after it change no cell), the flow that of ef167a8. The
build folder was a fresh one, from synthesis on.

1. Clock stage
==============

.. code-block:: text

   clock: 0 macro clock pins taken off the tree
   clock: 21 unit gates drawn at the centre of their clock pins
   clock: clk before balancing, global-route parasitics, 10918 registers, mean 591.8 ps, min 166.5, max 738.4
   clock: clk balanced, global-route parasitics, 10918 registers, mean 626.5 ps, min 545.7, max 717.2
   clock: ring_clk balanced, global-route parasitics, 802 registers, mean 247.5 ps, min 172.8, max 282.0
   [INFO RSZ-0094] Found 350 endpoints with setup violations.
       final | ... |    0.093 |        0.0 |        0.0 |      0 | u_lerp_slot_1.g_lane\[1...
   [INFO RSZ-0046] Found 2813 endpoints with hold violations.
       final | ... |   5.002 |   0.000 | u_fill_intake.g_entry[0].beat[34]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 3272 hold buffers.

The stage took 4,361 s (cts-5: 2,403 s), 3,767 s of it in the repair. The
unit gates add a gate and a subtree above most registers, so the clock mean
rose from 549.7 to 626.5 ps and the registers spread over 172 ps against 95
ps in cts-5. Chains delay only early sinks, so the registers below the
deepest units (proposal sequencer, banks) stay late, and hold repair met
2,813 ends, most of them scan inputs between registers of different depth.
It stayed at -75.3 ps on one scan input
(``u_proposal_seq.g_entry[7].floor_row[4]``) for about 1,000 iterations and
then began again, as in cts-5, and ended at +5.0 ps with 3,272 buffers.

2. Global route
===============

The global-route stage took 597 s. With no overflow, it repaired 51 setup
ends (44 buffers) and 143 hold ends (144 buffers), and ended at +0.03 ps
setup and +5.0 ps hold at the stage's margin. Port skew on the global route
is 22.0 ps for ``clk`` (582 port registers) and 37.8 ps for ``ring_clk``
(153), against sign-off's 50 ps.

3. Power estimate
=================

``make power-estimate`` simulated the three bench runs on the stage's netlist
and took the timer's power at TT on the stage's global route, with the layer
parasitics of ``flow/wire_rc.tcl``. On cts-5's database the same estimate
gives 46.1% (16.190 and 7.455 mW), against 46.5% (16.143 and 7.503 mW)
measured in signoff-3, so it reads about 0.4 points low. The table gives
grt-6 by group and place in the clock network:

.. table:: grt-6 estimate, mW at TT


   =======================  ==========================  =========  =======  ==========  =======  ==============
   group                    place in the clock network  instances  full mW  partial mW  idle mW  partial/full %
   =======================  ==========================  =========  =======  ==========  =======  ==============
   balancing chains                  below a unit gate        224    0.129       0.053    0.002            41.2
   balancing chains           below the root gate only        256    0.493       0.475    0.000            96.4
   balancing chains                    on clk, no gate        164    0.275       0.275    0.275           100.0
   balancing chains               on ring_clk, no gate          9    0.005       0.005    0.005           100.0
   clock buffers and loads           below a unit gate       2508    3.251       1.163    0.023            35.8
   clock buffers and loads    below the root gate only         39    0.360       0.347    0.001            96.4
   clock buffers and loads             on clk, no gate          8    0.055       0.055    0.055           100.0
   clock buffers and loads        on ring_clk, no gate         16    0.029       0.029    0.029           100.0
   clock gates                       below a unit gate        216    0.205       0.074    0.001            36.3
   clock gates                below the root gate only         47    0.043       0.031    0.000            72.1
   clock gates                         on clk, no gate          9    0.007       0.007    0.004           101.9
   clock gates                    on ring_clk, no gate         39    0.004       0.004    0.004           100.0
   flops                             below a unit gate      11553    4.043       1.410    0.036            34.9
   flops                      below the root gate only        109    0.143       0.135    0.000            94.3
   flops                               on clk, no gate         38    0.049       0.049    0.048           100.4
   flops                          on ring_clk, no gate         20    0.005       0.005    0.005           100.0
   hold buffers                 not on a clock network       6433    0.350       0.234    0.009            66.8
   logic                        not on a clock network      73643    5.957       1.948    0.198            32.7
   tap, fill and decap          not on a clock network       4864    0.000       0.000    0.000               -
   standard cells                                          100195   15.403       6.300    0.695            40.9
   =======================  ==========================  =========  =======  ==========  =======  ==============

.. table:: Against release 1.0

   ==================================  ===========  ============  ============  ============
   Figure                              signoff-3    cts-5         cts-6         grt-6
                                       (measured)   (estimate)    (estimate)    (estimate)
   ==================================  ===========  ============  ============  ============
   Full load, mW                       16.143       16.190        15.389        15.403
   Partial load, mW                    7.503        7.455         6.296         6.300
   Partial-load ratio                  46.5%        46.1%         40.9%         40.9%
   Idle ratio                          3.6%         -             4.5%          4.5%
   Tree above unit gates, partial mW   1.727        1.699         0.348         0.347
   ==================================  ===========  ============  ============  ============

The tree above the unit gates now carries 39 buffers (219 in signoff-3) and
draws 0.35 mW at partial load instead of 1.73. The chains on always-running
nets did not shrink: 256 chain buffers below the root gate only and 164 on
``clk`` draw 0.75 mW at partial load (0.70 in signoff-3), because the deeper
tree raised the median that the registers of ``clk``, of the units without a
unit gate and of the sequencer's kept registers are balanced to. The
proposal sequencer's unit gate follows its pool state, open 79.6% of the
cycles at full load and 48.5% at partial load.

4. Trials before this run
=========================

Two clock-stage trials on a netlist with the bank unit gates alone were
stopped:

- Registers on always-running nets without chains unless setup needed them
  left the registers of ``clk`` 390 ps early; hold repair met 3,235 ends at
  up to -363.6 ps, most of them scan inputs.
- With those registers at most 48 ps early, setup repair stopped at -28.9 ps
  in the lerp slots and hold repair met 2,695 ends at -97.0 ps on the late
  bank registers. Its estimate was not taken.

Not checked: the estimate's parasitics for cells that the detailed route and
the ECO move; the macro clock power, which the ratio leaves out.
