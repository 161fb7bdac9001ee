.. ----------------------------------------------------------------------------
.. signoff_6.rst    the ECO of signoff-5's routed database, then final, views and sign-off
.. ----------------------------------------------------------------------------

=====================================================
signoff-6: signoff-5's route, repaired and signed off
=====================================================

What was run
============

signoff-5 (record ``signoff_5.rst``) routed the repaired RTL clean and
stopped in its ECO. signoff-6 is ``make signoff`` again in the same build
folder (empty HOME, 15 cores, 48 GB), with the checkout moved to commit
2f3c215 and then a965cb8, except the four files that key the clock stage
(``flow/flow.mk``, ``flow/clock_post.tcl``, ``flow/scan_restitch.tcl``, and
no ``flow/clock_leaves.tcl``), which stay as in commit 7a980d4. Every stage
key up to the detailed route then matched and those stages were not run
again. So the layout is signoff-5's synthesis, floorplan, placement, clock
stage, global route and detailed route (flow of 7a980d4), and the ECO, the
final stage, the views and the sign-off run of the later commits. It has
neither the leaf buffers of 80157a0 nor the chain ends of 8366beb.

ECO
===

The first ECO start (commit 20ed2cd) repaired setup (16 cells resized) and
hold (55 buffers) and then stopped in ``repair_design`` with RSZ-0074: the
global route of net ``_044834_``, whose cells the setup repair had resized,
reached 1 of its 2 pins. Commit 2f3c215 mends slew by SLVT swaps of the
drivers first and runs ``repair_design`` only for what they leave, ahead of
the timing repairs. The second start ran through:

.. code-block:: text

   eco: routed setup -24.6 ps (2 ends), hold -9.2 ps (8 ends)
   port skew: routed, extracted clk, ... 613 port registers, worst 40.0 ps (u_lerp_slot_0.g_lane[2].vertical_product[6]$_DFF_P_), 0 over 50 ps
   eco: 3 slew drivers swapped to their SLVT twins, 1 max slew violations left
   eco: repair_design for 1 slew and 0 capacitance violations      (6 buffers in 4 nets)
   setup repair: 16 cells resized (2 up, 14 to SLVT); hold repair: 164 buffers
   eco: 189 new or resized cells, the wires of all 96913 routed nets taken out
   detailed route markers by iteration: 22,071 / 2,249 / 1,310 / 25 / 2 / 1 / 1 / 0
   eco: repaired setup 0.9 ps (0 ends), hold 6.4 ps (0 ends)          (extracted)
   port skew: repaired, extracted clk, worst 40.1 ps; ring_clk 31.3 ps

.. table:: Stage times (stamps of the build)

   ==========================  ==========  ===========
   Step                        Time        Peak memory
   ==========================  ==========  ===========
   ECO, repair and route       10,608 s    36.7 GB
   Final stage and GDS         438 s       3.3 GB
   Views and read-back         940 s       3.4 GB
   ==========================  ==========  ===========

The first ``make signoff`` of signoff-6 then stopped at the power-sources
check: the committed bump feed points were still release 1.0's. Commit
a965cb8 holds the ones that ``flow/bumps.tcl`` wrote from this grid, and
``make signoff`` was started once more; it found every stage up to date and
ran the sign-off run, the own checks, the power ratios and report and the
scan shift.

Why hold read worse after extraction
====================================

An analysis session on signoff-5's databases compared each end within 15 ps
of a hold miss on the extracted wires (514 ends) with the same end on the
global-route estimate: extraction read 4.4 ps worse on average, and up to
28.2 ps worse on the lane registers of ``u_lerp_slot_1.g_lane[3]``
(``top_base[6]``: +19.0 ps estimated, -9.2 ps extracted). The three lane
gates of that lane sit 85 to 89 um from the BUFx8 that drives the slot's
gates (173 um of wire, on M4 and M5), and their GCLK came 73.5 ps after that
buffer at FF. The launching registers are scan neighbours in the top-k
sorter, which the walk by arrival puts next to them.

A trial on signoff-5's clock database took the leaf buffers of
``flow/clock_leaves.tcl`` to clock-gate pins too: gate clock pins over 60 ps
at SS fell from 98 (worst 149.8 ps) to 3 (worst 75.8 ps), but the buffers
stacked at every gate level of a branch (root, unit, lane), and the lane 3
gate's arrival at SS grew by 90 ps before any balancing. It was not adopted;
a reach for gates that buffers only the far ones (the lane gates at 85 um,
not the root and unit gates at 25 to 40 um) is the next step, to be judged in
a full clock stage.

Verdict
=======

The sign-off run (``signoff --record``, started by ``make signoff``):

.. code-block:: text

   FAIL  rebuilt      0 of 7 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 72.221 ps (at most 60), u_lerp_slot_1.g_lane[3].top_base[6]$_DFF_P_/CLK; 10 of 11729 pins over
           fail slew/shift/TT: 72.221 ps (at most 60), u_lerp_slot_1.g_lane[3].top_base[6]$_DFF_P_/CLK; 10 of 11729 pins over
   SIGNOFF FAIL erigeron_roi (not signed off): 26 passed; failed: clocks, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

``slack``, ``electrical``, ``drc``, ``lvs``, ``ir``, ``equiv``, ``gatesim``,
``crossings``, ``bench``, ``coverage`` and ``mutants`` (survivors 93, 99 and
107, as listed) pass. ``lock`` reads not applicable here because the build
folder's clone has no copy of the locked limits beside it; ``signoff lock``
passes in the repository. ``rebuilt`` fails because the committed views are
release 1.0's: they are committed only from a layout that passes.

Figures that the run wrote (its own ``runs/signoff.csv``, not committed,
which keeps release 1.0's): setup slack +0.9 ps and hold slack +6.4 ps at
sign-off's worst corners, 13,151.7 um2 of standard cells, 87,136 cells after
synthesis, 487,090 um of wire, 61.2 mW.

The own checks that followed (``make signoff``, same build): the cell mix
passes, and the power ratios pass, partial load 40.3% (6.295 of 15.612 mW of
standard-cell power) and idle 4.7% (0.738 mW), limits 45% and 15%. The scan
shift had not ended when this record was written.

The slew miss sits in the leaves of lerp slot 1 lane 3, behind the far lane
gates above. This layout's clock stage (7a980d4) has no leaf buffers; the
clock stage of commit 80157a0 and later adds them (trial cts-9: no register
clock pin over 60 ps at SS on its global route, worst 47.1 ps). The mend is
a new layout from the clock stage on, which was not run here.
