.. ----------------------------------------------------------------------------
.. place_3.rst    placement of the RTL after the first-pass changes
.. ----------------------------------------------------------------------------

=============================================
place-3: placement of the RTL of 661000a
=============================================

This run is the continuous-integration flow through placement on the RTL that
gives each lerp lane its own column fraction, splits the IoU's weighted
product and replaces the reorder queues by a one-entry hold for slot 0.
Synthesis gave 86,761 cells (-4.8% against place-2) with 11,714 flops (-502),
99.50% of them behind clock gates and 11.57% SLVT cells. The core is
258.768 x 129.060 um at 54.1%. The floorplan check and signoff ``--early``
pass on the placed database.

.. code-block:: text

   worst slack max -76.92
   worst slack min -14.49
   tns max -3569.02
   u_bin_accum.bin_data[56]$_SDFF_PP0_/D  941.73  1018.65  -76.92 (VIOLATED)

The lerp products and the IoU no longer fail. The worst paths now start at
``u_reorder_0.held_valid``, the select of the 90-bit head multiplexer of the
new hold, which the placer drove through three buffers (about 230 ps) before
the partial sum and the rounding adder of the bin sum. The four-entry queue of
place-2 had the same multiplexer on its empty flag, and its paths met timing
there, so placement spread is part of the cause, but the select's fanout is
the part the RTL can remove: the next change gives each lane its own copy of
the hold's valid flag, as was done for the fractions.

.. table:: place-2 against place-3

   ==============  ========  ========
   Figure          place-2   place-3
   ==============  ========  ========
   Cells           91,102    86,761
   Flops           12,216    11,714
   WNS setup (ps)  -4.5      -76.9
   TNS setup (ps)  -4.5      -3569
   WNS hold (ps)   -14.7     -14.5
   ==============  ========  ========
