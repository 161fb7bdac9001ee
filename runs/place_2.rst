.. ----------------------------------------------------------------------------
.. place_2.rst    placement after the lerp fraction and ABC target fixes
.. ----------------------------------------------------------------------------

==================================================
place-2: per-lane fractions and a tighter ABC target
==================================================

Two changes followed place-1: every lerp lane registers its own copy of the
row fraction, and ABC maps against 650 ps instead of the 1000 ps clock. The
bank origins were also put on whole sites and rows, after the first attempt
at this floorplan stopped in macro placement:

.. code-block:: text

   [ERROR MPL-0041] Couldn't place u_bank_2.u_ram. Found overlap with other macros: u_bank_1.u_ram.

The bank width of 16.72 um is 309.6 sites, so snapping each origin on its own
could round two abutting banks into each other. The script now steps by whole
sites and whole rows.

Synthesis gave 91,102 cells (12,216 flops, 11.3% SLVT), 1.5% fewer than
place-1, so the tighter target cost no area. The core is 262.656 x 131.220 um
at 54.0%. Synthesis took 407 s and placement 911 s on 6 threads.

.. code-block:: text

   worst slack max -4.47
   worst slack min -14.73
   tns max -4.47
   u_lerp_slot_0.g_lane[6].bottom_product[15]$_DFF_P_/D  941.48  945.94  -4.47 (VIOLATED)

.. table:: place-1 against place-2

   ==============  ========  ========
   Figure          place-1   place-2
   ==============  ========  ========
   Cells           92,448    91,102
   WNS setup (ps)  -160.2    -4.5
   TNS setup (ps)  -7459     -4.5
   Failing ends    267       1
   WNS hold (ps)   -14.5     -14.7
   ==============  ========  ========

The one failing end is a horizontal product of lerp slot 0. The column
fraction still comes from one crossbar register per slot and fans out to 16
multipliers. It is within the repair that follows the clock tree, so the run
went on to the tree unchanged. Hold is still missed only at SRAM data inputs
with ideal clocks.
