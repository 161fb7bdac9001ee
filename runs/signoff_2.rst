.. ----------------------------------------------------------------------------
.. signoff_2.rst    recorded make signoff on the route-2 layout
.. ----------------------------------------------------------------------------

================================================================
signoff-2: make signoff on route-2, the first recorded whole run
================================================================

What was run
============

``make signoff`` at commit d365695, in a build folder that began empty in
this session on a new machine. The layout stages had been built by the same
make rules one at a time, several of them again after script changes, so
``make signoff`` found them up to date and went on from there: synthesis,
layout (place-5, cts-4, grt-4,
route-2), the ECO stage with its repair off (eco-1), the final stage and GDS,
the hand-off views with their read-back, then ``signoff run
signoff/erigeron_roi.toml -j 6 --record`` through the committed configuration
only, the own checks on the synthesized netlist, the power ratios, the power
report and the scan shift, all on the same final database. The whole run
wrote its figures to ``runs/signoff.csv``.

.. table:: Wall time and peak memory of each step (stamps of the build)

   ==========================  ==========  ===========
   Step                        Time        Peak memory
   ==========================  ==========  ===========
   Synthesis                   196 s       -
   Floorplan and grid          48 s        1.0 GB
   Placement                   377 s       1.8 GB
   Clock tree and repair       1,901 s     2.8 GB
   Global route and repair     502 s       3.0 GB
   Detailed route and fill     4,453 s     35.2 GB
   ECO (repair off)            138 s       2.6 GB
   Final stage and GDS         325 s       3.4 GB
   Views and read-back         661 s       3.4 GB
   Whole sign-off run (-j 6)   1,820 s     -
   Partial and idle power      540 s       -
   Scan shift                  600 s       -
   ==========================  ==========  ===========

The steps' measured times add up to about 3 h 13 min on this machine (15
cores, 48 GB), within the 5 hours aimed at, though no uninterrupted run from
a clean checkout was timed; an ECO that repairs and
routes again would add about 40 minutes (eco-1). Thread counts are fixed in
``flow/flow.mk`` (8, and 12 for the detailed route) and the Makefile runs
targets one at a time.

Verdict
=======

.. code-block:: text

   OPEN  slack        30 of 36 items passed
         fail hold/func/SS: -0.015596 ns, u_box_decode.center_y_1[9]$_DFF_P_/QN to u_fill_intake.fill_tready$_SDFF_PP0_/SI; 5 of 24466 endpoints miss
         fail hold/func/TT: -0.011124 ns, ...; 8 of 24466 endpoints miss
         fail hold/func/FF: -0.006458 ns, ...; 7 of 24466 endpoints miss
         (shift mode: the same three)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 75.576 ps (at most 60), u_rpn_intake.rpn_tready$_SDFF_PP0_/CLK; 13 of 11723 pins over
         fail slew/shift/TT: the same
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL erigeron_roi (not signed off): 27 passed; failed: clocks; open: slack

Every other check passed: lock, rebuilt (the committed views equal the
built ones), placement, size, structure, grid, design, equiv, lvs, crossings,
electrical, parasitics, corners, coverage, bench, macros, power, exceptions,
constrained, ir, sdc, routing, gatesim (24 runs), drc, mutants, rtl and goals.
Port skew passed at 31.6 ps.

Own checks on the same layout: cell mix (gated flops 99.51%, SLVT 10.14%)
and the four-state run pass; idle power 3.6% of full load passes; partial
load 46.3% misses (limit 45%); the scan shift through the routed netlist
passes (``SCAN SHIFT PASS: 16 chains, 11723 of 11723 scan flops shifted``),
with the chains in the order by clock leaf that cts-4 drew. ``make signoff``
ended with status 1, from the sign-off verdict and the partial-load ratio.

Figures
=======

.. table:: signoff-2 against signoff-1 (report.json of each)

   ==================================  ===================  ===================
   Figure                              signoff-1            signoff-2
   ==================================  ===================  ===================
   Setup slack, SS / TT / FF           +1.6 / +159 / +225   +6.7 / +163 / +229
   Hold slack, SS / TT / FF            -11.6 / -11.6 /      -15.6 / -11.1 / -6.5
                                       -10.9 ps (16/122/    ps (5 / 8 / 7 ends)
                                       181 ends)
   Port skew                           72 ps                31.6 ps
   Clock slew, TT                      47.4 ps              75.6 ps (13 pins)
   Clock latency clk, SS               457 ps               452 ps
   Placed cells                        97,226               94,726
   Wire length / vias                  466,515 / 916,157    454,214 / 880,569
   Standard-cell power, full load      16.57 mW             16.04 mW
   Clock power, full load              5.86 mW              5.47 mW
   Partial / idle ratio                47.6% / 4.5%         46.3% / 3.6%
   IR drop VDD / VSS                   2.88% / 2.35%        2.88% / 2.35%
   DRC judged markers                  0                    0
   ==================================  ===================  ===================

Diagnosis
=========

Clock slew. The 13 pins over 60 ps are the registers of one balancing chain,
free clk registers of the RPN intake, the reset synchronizer, frame control
and the configuration registers, spread over 48 um, and the chain's last
stage is a BUFx2. ``flow/clock_post.tcl`` meant the last stage to be a BUFx4,
but each ``insert_buffer`` on the same load pins puts the new buffer next to
the loads, so the first stage drawn, the BUFx4, ended at the chain's input.
The fix is to draw the BUFx4 last; it needs a new tree and route.

Hold. The 5 to 8 ends are scan and data inputs of the refill and RPN intakes
and frame control next to the input ports; the ECO that would repair them is
off, because its route did not converge (eco-1, whose cause is still open).

Partial load. The balancing chains now draw 0.718 mW at full load and 0.675
at partial load, against 1.22 and 1.19 mW at signoff-1, since they are BUFx2
and 117 of the 463 sit behind unit gates. The clock tree's buffers keep 2.70
of 4.54 mW at partial load (59%): they sit above the unit gates and run while
the root gate is open, which at partial load is most of every frame. The
ratio moved from 47.6% to 46.3%. The power report
(``build/checks/power_report.rst``) gives every group:

.. code-block:: text

   group                                instances  full load  partial load    idle
   logic                                    75217      5.945         1.969   0.167
   flops                                    11723      4.380         1.776   0.091
   clock tree buffers and loads (clk*)       2654      4.543         2.699   0.107
   balancing chains (clkdelay_*)              463      0.718         0.675   0.206
   clock gates (ICG)                          286      0.206         0.135   0.008
   hold buffers (hold*)                      4383      0.250         0.176   0.006
   standard cells                          223483     16.043         7.430   0.585

Operand isolation. Every multiplier input register of the crossbar, the lerp
slots, the IoU and the box decode toggles 0 times in the idle run's activity,
and the crossbar and lerp inputs toggle at about a quarter of their full-load
rate at partial load (power report, section 6).

Not run or not checked: the ECO's repair (off), latency at gate level (see
the testbench notes), and a second whole run to compare against this record.
