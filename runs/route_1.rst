.. ----------------------------------------------------------------------------
.. route_1.rst    detailed route of grt-3
.. ----------------------------------------------------------------------------

================================
route-1: detailed route of grt-3
================================

The grt-3 database (RTL of 5471e3c) was routed in detail on M2 to M7 with the
flow's stock router settings and 12 threads, then filled with filler cells.
The stage took 11,100 s: 6.7 minutes of pin access and 2 h 56 min of detailed
routing, at a peak of 35 GB.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23620.     (iteration 0, 43.6 min)
   [INFO DRT-0199]   Number of violations = 2605.      (iteration 1, 59.2 min)
   [INFO DRT-0199]   Number of violations = 1391.      (iteration 2, 33.9 min)
   [INFO DRT-0199]   Number of violations = 16.        (iteration 3)
   [INFO DRT-0199]   Number of violations = 6.         (iterations 4 and 5, guide tiles)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 6, stubborn tiles, 14.5 min)
   Total wire length = 466515 um.
   Total number of vias = 916157.

Iteration 0 left most of its markers on M2 (end-of-line keep-out 7,236,
re-check 5,461, shorts 1,851) and M3 (spacing 1,320, re-check 3,035), where the
cells' pins and the global route's demand (33% on each, grt-3) lie; M4 to M7
had few. The router cleared them by iteration 6 without a change of settings.

Each iteration cost a half to a whole hour, so a run that had to be stopped
and started again would have lost a working day's session; a next layout of
this size should judge global-route layer adjustments (more of the demand on
M4 to M6, which global routing filled to 8 to 12%) against the detailed
route's time before routing in full.
