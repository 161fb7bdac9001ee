.. ----------------------------------------------------------------------------
.. signoff_12.rst    release 1.2's layout with the ECO's whole-design route
.. ----------------------------------------------------------------------------

===========================================================================
signoff-12: release 1.2's layout with the ECO's own global route
===========================================================================

What was run
============

signoff-12 builds the layout of the RTL of commit ef2b4e6 (as signoff-11)
with the flow of commit 22b6200, whose ECO stage takes out every signal
wire after its repairs and runs a pin access, a global route and a detailed
route of the whole design (``flow::route_whole``, commit 9cbd2f7).
``make signoff`` ran in a clean clone with an empty HOME and an empty build
folder, from 12:45 on 2026-12-25, on a machine whose cores (Xeon at
2.0 GHz) took about twice signoff-11's time for synthesis, placement and
the detailed route.

1. Stages up to the detailed route
==================================

Up to the detailed route every figure equals signoff-11's (record
``signoff_11.rst``, section 1): the flow repeats itself at a fixed thread
count.

.. table:: Stage times (stamps of the build) and figures

   ============  ========  =======  ==============================================================
   Stage         Time (s)  Peak     Figures
   ============  ========  =======  ==============================================================
   synthesis          384  0.5 GB   86,494 cells, 300 ICGx1 and 12 ICGx2 (synthesis report)
   floorplan           70  0.9 GB   die 263.088 x 133.920 um
   grid                23  0.7 GB
   placement          681  1.7 GB
   clock tree       4,452  2.9 GB   setup -6.9 ps on 5 ends (392 buffers, 641 resized, 96 pin
                                    swaps, 10 clones); hold -19.6 ps at one scan input
                                    (RSZ-0064, 58 hold buffers)
   global route     1,144  3.0 GB   no overflow, 694,278 um; setup -13.1 ps (33 buffers, 87
                                    resized); hold +12.0 ps (228 hold buffers); port skew
                                    25.0 ps (clk), 34.0 ps (ring_clk)
   detailed      10,607  36.5 GB  0 markers after 23,323 at the first iteration (ninth
   route                            iteration); 543,205 um, 921,076 vias
   ============  ========  =======  ==============================================================

2. ECO
======

The ECO stage started at 17:44 on a routed database equal to signoff-11's.
On the extracted route it read setup -25.3 ps on 89 ends and hold -6.0 ps
on 23 ends, and its steps ahead of the route read as signoff-11's second
start did
(record ``signoff_11.rst``, section 2): 72 useful-skew stages, 6 slew
drivers swapped to SLVT, a setup repair on estimates of 31 ends (no
buffering), 416 hold buffers, and 509 new or resized cells. Port skew read
28.1 ps (clk) and 34.3 ps (ring_clk) with the extracted wires kept.

The stage then took out the wires of all 95,158 routed nets and ran a pin
access and a global route of the whole design: no overflow, 697,238 um
(signoff-11's route stage: 694,278 um). Its detailed route started at
17:55, and its first iteration ended at 18:34 with 23,374 markers (the
route stage's: 23,323). At this machine's pace (the route stage's first iteration took 44
minutes) the whole-design route, the rounds of repair on the routed wires,
the final stage, the views and the sign-off run would end after this
session's end, and the run was stopped in the detailed route of the ECO.
So signoff-12 has no ECO figures after the global route and no sign-off
verdict.

The build folder of this run keeps every stage up to the route, keyed by
the content of its inputs, so a ``make signoff`` of the same commit in it
starts again at the ECO.
