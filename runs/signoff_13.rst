.. ----------------------------------------------------------------------------
.. signoff_13.rst    release 1.2's layout, make signoff to its verdict
.. ----------------------------------------------------------------------------

===========================================================================
signoff-13: release 1.2's layout, ``make signoff`` of main to its verdict
===========================================================================

What was run
============

signoff-13 is a ``make signoff`` of commit b8125a1 (RTL of ef2b4e6, flow of
22b6200, as signoff-12) in a clean clone, with an empty HOME and an empty
build folder, from 21:25 on 2026-12-25, on a machine of the same kind with
other cores (AMD EPYC, 15 cores): synthesis took 189 s against
signoff-12's 384 s, and the first iteration of the detailed route 15.5
minutes against 44. Nothing was changed or restarted between stages.

1. Stages up to the detailed route
==================================

Every figure up to the route equals signoff-11's and signoff-12's (records
``signoff_11.rst`` and ``signoff_12.rst``, section 1): the flow repeats
itself at a fixed thread count.

.. table:: Stage times (stamps of the build) and figures

   ============  ========  =======  ==============================================================
   Stage         Time (s)  Peak     Figures
   ============  ========  =======  ==============================================================
   synthesis          189  0.5 GB   86,494 cells, 300 ICGx1 and 12 ICGx2 (synthesis report)
   floorplan           31  1.0 GB
   grid                10  0.7 GB
   placement          452  1.8 GB
   clock tree       3,761  3.0 GB   setup -6.9 ps on 5 ends (392 buffers, 641 resized, 96 pin
                                    swaps, 10 clones); hold -19.6 ps at one scan input
                                    (RSZ-0064, 58 hold buffers)
   global route       580  3.1 GB   no overflow, 694,278 um; port skew 25.0 ps (clk),
                                    34.0 ps (ring_clk)
   detailed       3,792  36.6 GB  23,323 markers after the first iteration, 0 after the
   route                            eighth (the router's iterations 0 to 7); 543,205 um,
                                    921,076 vias
   ============  ========  =======  ==============================================================

2. ECO, first start: stopped by a crash in the repair on the routed wires
==========================================================================

The ECO stage started at 00:04 on a routed database equal to signoff-11's
and signoff-12's. Its steps ahead of the route read as in signoff-12
(record ``signoff_12.rst``, section 2): on the extracted route setup
-25.3 ps on 89 ends and hold -6.0 ps on 23 ends, 72 useful-skew stages,
6 slew drivers swapped to SLVT, 509 new or resized cells, port skew
28.1 ps (clk) and 34.3 ps (ring_clk) with the extracted wires kept, and a
global route of the whole design with no overflow (697,238 um).

The whole-design detailed route ended clean at its fifth iteration:
23,374, 2,376, 1,473, 35 and 0 markers; 543,698 um, 922,367 vias. On its
extraction setup read -25.8 ps on 13 ends and hold -8.6 ps on 16 ends,
and port skew 29.7 ps (clk) and 34.0 ps (ring_clk).

Round 1 of the repair on the routed wires (``flow/eco_routed.tcl``) then
ran ``repair_timing`` for setup with its default moves. By its 30th
iteration it had taken setup from -25.8 to -12.4 ps (16 cells resized, 6
pin swaps). At its 40th iteration the buffer-removal move had taken out 4
buffers on nets that carried extracted parasitics, setup read -81.0 ps,
and openroad stopped on signal 11 inside ``repair_timing``, at 00:53. The
stage, and with it ``make signoff``, failed.

Mend (commit 8ee5d51): the setup repair on the routed wires runs with
``-skip_buffer_removal`` as well as without buffering and cloning, so it
only sizes and swaps pins. ``make signoff`` was started again in the same
clone and build folder at 01:07, with the clone at 8ee5d51; the ECO's
inputs had changed, so it ran again from the route stage's database, and
every stage before it was kept.

3. ECO, second start
====================

The second start repeated the first up to the repair on the routed wires:
the same 509 cells, a whole-design route clean at its fifth iteration
(23,374, 2,376, 1,473, 35 and 0 markers), and on its extraction setup
-25.8 ps on 13 ends and hold -8.6 ps on 16 ends. Round 1 of the repair on
the routed wires then resized 29 cells (7 up, 22 to another threshold
voltage) and swapped pins on 7 for setup, ending at +5.3 ps on its own
estimate (margin 5 ps), and put in 38 hold buffers, ending at +5.0 ps: 64
new or resized cells and 148 nets to route again. Their incremental route
ended clean at its sixth iteration (978, 42, 21, 3, 3 and 0 markers; about
38 minutes, since every iteration walks the whole design).

On the extraction after round 1, hold read +5.0 ps and setup -13.2 ps on
one end, the enable of the sorter's group 2 clock gate
(``u_topk_sorter.g_group[2].u_gate_entries.u_icg/ENA``), the same end that
missed by 8.4 ps on signoff-11's ECO database: the round's repair had
brought it to +5.3 ps on its own estimate, and the route of its nets took
18.5 ps of that back. Round 2 swapped 5 cells to a faster threshold
voltage and pins on 4, ending at +5.5 ps on its estimate, with 17 nets to
route again. That route's first iteration ended at 03:15 with 170
markers, and the run was stopped there, when the session that ran this
build had to end. signoff-13 therefore
has no figures after round 1 and no sign-off verdict.

4. Time
=======

On this machine the stages up to the route took 8,814 s. The ECO's second
start took about 50 minutes to the end of its whole-design route and 50
more for round 1 of the repair on the routed wires, most of it in the
incremental route of 148 nets. With round 2, the final stage, the views and
the sign-off run still to come, a ``make signoff`` from an empty build
folder takes about six hours here, longer than the five that it must fit in
(pending row ``make_signoff_time``).

The build folder of this run keeps every stage up to the route, keyed by
the content of its inputs, so a ``make signoff`` of commit 8ee5d51 or a
later one with the same flow inputs in it starts again at the ECO.
