.. ----------------------------------------------------------------------------
.. eco_2.rst    ECO trial on route-2 with the nets over the changed cells
.. ----------------------------------------------------------------------------

=====================================================================
eco-2: routing again the nets over the changed cells (trial)
=====================================================================

eco-1 left the ECO's repair off because the router did not converge: with
only the nets of the new, resized and moved cells routed again, it met about
3,000 markers at its first iteration, 1,611 of them M1 and 1,019 M2 spacing
next to the new cells, and cleared only 270 in the next. The guess then was
that the new cells' pins stand under wires that other nets had routed over
the fill cells that the ECO removes, and that those nets cannot move because
they keep no guide in the ECO session.

This trial ran the ECO stage on route-2's routed database (a scratch copy,
12 threads) with the repair on and, in addition, every net whose guide of the
global-route stage (``route.guide``) covers M1 to M3 in a GCell that a
changed cell touches, or within 0.1 um of it, routed again with its guide
kept:

.. code-block:: text

   eco: routed setup 6.7 ps (0 ends), hold -15.6 ps (18 ends)
   [INFO RSZ-0046] Found 284 endpoints with hold violations.
   eco: 623 GCells under changed cells, 2208 nets with a guide there
   eco: 2050 nets over the changed cells routed again (0 guide names not found)
   eco: 235 new or resized cells, 2520 nets routed again
   [INFO DRT-0199]   Number of violations = 10063.          (after 23 min 37 s)
       Completing 60% with 6568 violations.                  (first iteration)

The wider set made the start worse, not better: 10,063 markers after the
router's first pass against about 3,000, and 6,568 at 60% of its next
iteration, at 32 to 35 GB. The trial was stopped there. Routing a few
thousand nets again among the fixed wires of 92,000 others did not converge
in either form, while the route stage, which starts the whole design at
about 21,000 markers, clears them in seven iterations.

What the flow does now
======================

``flow/eco.tcl`` repairs on the extracted parasitics as before (dont-use list
applied, only new and resized cells move in legalization), then takes out
every signal wire and routes the whole design again on the guides of the
ECO's own global route, which runs with the route stage's layer settings
(``flow/grt_layers.tcl``) and the route stage's arguments and antenna repair.
The cost is a second detailed route, about as long as the route stage. A
harness that stops the stage at its detailed route ran it through on
route-2's database (235 new or resized cells, the wires of all 94,408 routed
nets taken out). eco-3 is the first run of the whole stage.
