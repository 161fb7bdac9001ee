.. ----------------------------------------------------------------------------
.. route_2.rst    detailed route of grt-4
.. ----------------------------------------------------------------------------

================================
route-2: detailed route of grt-4
================================

The grt-4 database was routed in detail on M2 to M7 with 12 threads and the
router's stock settings, then filled. The stage took 4,453 s at a peak of
33 GB: 2 minutes of pin access and 1 h 11 min of detailed routing, against
2 h 56 min of detailed routing for route-1. The machine is not the one of
route-1 (synthesis took 196 s here and 745 s there), so the time alone does not
show what the layer adjustments of grt-4 gained; the markers do.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21032.     (iteration 0, 18.6 min)
   [INFO DRT-0199]   Number of violations = 1868.      (iteration 1, 27.1 min)
   [INFO DRT-0199]   Number of violations = 910.       (iteration 2, 14.0 min)
   [INFO DRT-0199]   Number of violations = 30.        (iteration 3, 6.5 min)
   [INFO DRT-0199]   Number of violations = 5.         (iterations 4 and 5, guide tiles)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 6, stubborn tiles, 3.8 min)
   Total wire length = 454213 um.
   Total number of vias = 880569.

.. table:: Markers after the first iteration, route-1 against route-2

   ==========================  ========  ========
   Marker                      route-1   route-2
   ==========================  ========  ========
   M2 end-of-line keep-out     7,236     6,528
   M2 re-check                 5,461     5,310
   M2 shorts                   1,851     1,355
   All layers, iteration 0     23,620    21,032
   All layers, iteration 1     2,605     1,868
   All layers, iteration 2     1,391     910
   Wire length                 466,515   454,213
   Vias                        916,157   880,569
   ==========================  ========  ========

Most first-iteration markers are still M2 end-of-line keep-outs and
re-checks at the cells' pins, which the global route's demand does not set;
moving demand up took about a tenth off them and a third off the markers left
for the second and third iterations, which are the long ones. Wire length
fell by 2.6%, partly from the 2,453 fewer hold buffers of cts-4.
