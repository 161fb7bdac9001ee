.. ----------------------------------------------------------------------------
.. place_1.rst    first placement of the full design
.. ----------------------------------------------------------------------------

=====================================
place-1: first placement of the block
=====================================

The first synthesis of the full RTL (commit f743d39, ``SLOT_CHANNELS`` = 8)
gave 92,448 cells with 11,992 flops. The outline script sized the core at
263.088 x 131.760 um for 54.0% utilization, counting flops at their scan size
and the ten macros. Synthesis took 488 s, floorplan 69 s, the grid 25 s and
placement 843 s on 6 threads.

Timing after global and detailed placement, with placement parasitics and
ideal clocks, read by ``report_checks`` and grouped by unit:

.. code-block:: text

   worst slack max -160.22
   worst slack min -14.50
   tns max -7459.12
   UNIT u_lerp_slot_0      62   -160.2
   UNIT u_sample_gen       14    -73.6
   UNIT u_nms               9    -54.2
   UNIT u_proposal_seq    182    -33.9

The worst path starts at the row-fraction register of lerp slot 0, which
feeds the vertical multipliers of all eight lanes. The placer built a buffer
tree of 316 ps for its fanout of about 90 before the 650 ps multiplier. The
other three groups end in adders that synthesis left as ripple carries of
``MAJx2`` cells, 13 to 15 long: the width subtraction after the kept-store
read in level assignment (240 ps of clock to output first), the reciprocal
multiply of the sample generator, and the floor update in the proposal
sequencer. ABC had mapped against the 1000 ps period with no wire or fanout
delay, so these chains looked fast enough to it.

Hold misses of 14.5 ps are all at SRAM data inputs (58 ps library hold) with
ideal clocks. They are left to the repair after the clock tree.

Fixes taken into place-2: each lerp lane keeps its own copy of the row
fraction (RTL), and ABC maps against 650 ps (``ABC_CLOCK_PERIOD_IN_PS``).
