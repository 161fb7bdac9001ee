.. ----------------------------------------------------------------------------
.. place_4.rst    placement with a valid-flag copy per lane in the reorder hold
.. ----------------------------------------------------------------------------

==================================================
place-4: placement of the RTL of 5471e3c
==================================================

This run takes the RTL with nine copies of the reorder hold's valid flag (one
for each lane's multiplexer and one for the tags) through synthesis and
placement, in ``build/flow`` with 6 threads. Synthesis gave 88,849 cells with
11,723 flops, 99.51% of them behind clock gates and 10.14% SLVT cells
(``scripts/cell_mix.py``). All nine copies survive synthesis as separate
flops. The core is 260.496 x 130.140 um at 54.0%; placement ends at 54%
(18,447 um2 with the macros). Stage times: synthesis 745 s, floorplan 88 s,
power grid 26 s, placement 545 s.

Timing from the placed database (slow corner, placement parasitics, ideal
clocks):

.. code-block:: text

   tns max -92.58
   wns max -5.26
   worst slack min 10.80          (slow corner)
   worst slack min -14.40         (fast corner, a session of its own)
   Startpoint: u_proposal_seq.state[2]$_SDFFE_PP0P_
   Endpoint: u_proposal_seq.g_entry[8].top_row[8]$_DFF_P_
   ...
                              -5.3   slack (VIOLATED)

The bin-sum paths from the hold no longer lead: the worst path is now the
proposal sequencer's state decode into the order table, 5.3 ps short, which
the repair after the clock tree takes up. The fast-corner hold miss is the
macros' 58 ps data-pin hold before the tree, as in every placement so far.

.. table:: place-3 against place-4

   ==============  ========  ========
   Figure          place-3   place-4
   ==============  ========  ========
   Cells           86,761    88,849
   Flops           11,714    11,723
   WNS setup (ps)  -76.9     -5.3
   TNS setup (ps)  -3569     -92.6
   WNS hold (ps)   -14.5     -14.4
   ==============  ========  ========
