.. ----------------------------------------------------------------------------
.. eco_4.rst    incremental ECO route on route-3, cause of the spacing markers
.. ----------------------------------------------------------------------------

===================================================================
eco-4: incremental ECO route on route-3, cause of the markers found
===================================================================

The ECO stage of eco-3 repairs hold on route-3's routed database and then
routes the whole design again. This run routed only the changed nets, found
why that had not converged in eco-1 and eco-2, and added a route of the
changed nets only to ``flow/eco.tcl`` (``flow/eco_incremental.tcl``), which
``make flow-eco FLOW_ECO_ROUTE=incremental`` selects. The stage's default
stays the whole-design route of eco-3, since the incremental route has not yet
ended clean. Every route below ran on copies of the release-1.0 databases. The
repair was the committed one, on the release extraction of route-3, and gave
the same 1,217 new cells (all BUFx2 hold buffers, none resized or moved) and
2,429 nets as eco-3.

1. Reproduction
===============

With the wires of the 2,429 nets taken out and the guides of every other net
cleared, as in eco-1's third try, the router stopped at 20% of its first
iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_bank_regs_2.ram_write_data\[46\]$_DFF_P_/SE does not have access point

The pin belongs to an untouched scan-enable net (``net8421``, 27 pins); the
nearest new cell stands 1.8 um from that flop. With that net routed again
too, the first iteration ended with the markers of eco-1:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4392.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Metal Spacing     1616   1099      0     75      0      7      0      0      0      5      0
   Short                0    449     20    313      2     56      2     16      0     37      0
   [INFO DRT-0267] cpu time = 04:26:53, elapsed time = 01:07:52, memory = 28163.60 (MB), peak = 29039.47 (MB)

At 30% of the second iteration 3,985 were left. The M1 and M2 spacing counts
do not follow the size of the change: eco-1 met 1,643 and 1,024 with 228
changed cells, 1,611 and 1,019 with 346, and this run 1,616 and 1,099 with
1,217. A full route meets about 60 M1 spacing markers in its first iteration
(route-3: 60, eco-3: 66).

2. Cause
========

With every guide kept, so that the router may move any net, the first
iteration gave 4,339 markers and the second 2,773. Apart from about a
hundred others, only the M1 and M2 spacing markers were left:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2773.
   Viol/Layer          M1     M2     M3     V3     M4     V5     M6
   Metal Spacing     1616   1033     12      0      0      0      0
   Short                0     70      9      0      1      0      1

The DRC report of that iteration names a clock-tree net in all but five of
them:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:clknet_0_u_topk_sorter.g_group\[2\].clk_entries net:VSS
           bbox = (23.4720, 79.3890) - (23.4900, 79.4140) on Layer M1
   violation type: Metal Spacing
           srcs: net:clknet_0_u_fill_intake.g_entry\[1\].entry_clk net:VSS
           bbox = (24.9070, 48.6090) - (24.9440, 48.6360) on Layer M2
   violation type: Metal Spacing
           srcs: net:net6202 net:clknet_0_u_box_decode.clk_4
           bbox = (26.2300, 80.2440) - (26.2670, 80.2620) on Layer M2

All 1,616 M1 spacing markers and 1,028 of the 1,033 on M2 involve one of 636
nets that carry the tree builder's non-default rule (``CTS_NDR_*``, 36 nm
spacing on M1 to M3 against the default 18 nm; 699 nets have one), and no
net of the change. The first marker above is a 25 nm gap between a clock
shape and the VSS rail: legal at the default spacing, short of the rule.
They lie against the M1 and M2 rails (659 and 919), between the net's own
shapes (670 on M1) and against the cells' shapes (287 on M1). The route
stage had left these shapes at the default spacing and ended clean; read
back from the database, every kept clock wire is checked against the full
rule. The second iteration left every one of them. A full route lays the
clock wires afresh and does not meet them.

The other candidates were checked and ruled out:

- Fill. ``remove_fillers`` takes out all 123,806 fill and decap cells (all
  of class CORE SPACER), so none is present while routing. The router's
  checker (``drt::check_drc`` in 30 um tiles) found 703 markers in the
  repaired database before routing, nearly all end-of-line and notch
  findings within one kept net. Route-3's filled database has the same 703
  and 12 more; none of them is on a fill cell or at a new cell.
- New cells next to kept wires and pins. No kept wire or via on M1 or V1
  overlaps or comes within 18 nm of a new cell's pins or obstructions. Kept
  M2 wires cross a pin of 907 of the 1,217 new cells, as they cross one of
  1,800 of 2,000 unchanged cells.
- Guides. Clearing the guides of the untouched nets (eco-1) or keeping them
  gave the same first iteration (4,392 and 4,339) and a second one that
  cleared as slowly (3,985 and 3,919 left at 30%). With guides kept, track
  assignment covers every net again (399,409 vertical wires, as in a full
  route), but the kept wires stay (455,764 um against route-3's 454,425
  um).
- Extraction. These runs did not extract in the routing session; the
  stage extracts in a session of its own since eco-1.
- Access points. The preferred access points that the router stored for the
  unchanged pins are identical after a fresh pin access. The DRT-1231 on
  ``net8421`` came back with every guide kept; its cause was not found.

3. Fix
======

``flow/eco_incremental.tcl`` takes out only the wires of the nets on new,
resized and moved cells (and of trimmed chain stages), takes the non-default
rule off every net whose wires are kept for the time of the route, and puts
it back before the database is written or a full route starts. Every net
keeps its guide, so that the router can move an untouched net where a marker
needs it. When the router stops with DRT-1231, the wires of every net that it
names are taken out too and the route starts again, at most three times. If
markers are left after ten iterations, or the router stops otherwise, the
stage prints the reason and routes the whole design as eco-3 did. With
``FLOW_ECO_ROUTE`` unset (``full``) the stage routes the whole design as
before.

The same route with the rules taken off the kept wires (the harness of the
reproduction, every guide kept, ``net8421`` routed again) met no M1 spacing
marker, and its iterations took less than half as long, with the markers on
clock wires all over the die gone:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1624.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Metal Spacing        0     56      0     65      0      2      0      0      0      3      0
   Short                0    437     16    275      2     46      1     11      0     28      0
   [INFO DRT-0267] cpu time = 01:40:42, elapsed time = 00:26:28, memory = 27586.05 (MB), peak = 28629.09 (MB)
   [INFO DRT-0199]   Number of violations = 114.
   [INFO DRT-0267] cpu time = 01:31:05, elapsed time = 00:24:08, memory = 27924.03 (MB), peak = 29027.36 (MB)

One minute into the third iteration, with 112 markers left, the router
stopped again:

.. code-block:: text

   [ERROR DRT-1231] Pin u_crossbar.slot_neighbor\[438\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_crossbar.slot_neighbor\[499\]$_DFF_P_/SI does not have access point

All three pins that lacked an access point are scan pins (SE, SI) of
SDFHx1 flops on untouched nets; two of the flops stand in one column. The
stage takes every such net out and starts again, which repeats the pin access
and the first iterations. The routes are compared with eco-3 in the table
below.

.. table:: Routes after the hold repair on route-3 (1,217 new cells)

   ===========================  ==================  ==================  ==================
   Figure                       eco-3               eco-4, rules kept   eco-4, rules off
   ===========================  ==================  ==================  ==================
   Nets routed                  every net (93,400)  2,430               2,430
   Threads                      12                  4                   4
   Markers, iteration 0         20,771              4,339               1,624
   Markers, iteration 1         1,861               2,773               114
   Iterations to clean          7                   not clean           stopped in the
                                                                        third (DRT-1231)
   Pin access and iteration 0   24 min              72 min              37 min
   Iteration 1                  29 min              65 min              24 min
   Peak memory                  37 GB               30 GB               30 GB
   Hold / setup, extracted      +2.9 / +9.9 ps      not measured        not measured
   Antenna check                0 violations        not run             not run
   ===========================  ==================  ==================  ==================

4. The stage's incremental route, run as a whole
=================================================

Run r1 sourced the route of ``flow/eco_incremental.tcl`` on the same repaired
database, in one session at 7 threads, beside the clock and global-route
stages of another run, and was stopped when that run's detailed route needed
the memory. Its three starts:

.. table:: r1, incremental route with the restart on DRT-1231 (7 threads)

   =====  ==========================  =====================================  ==================================
   Start  Pin access, iteration 0     Iterations 1, 2, 3                     End
   =====  ==========================  =====================================  ==================================
   1      6.8 min, stopped            -                                      DRT-1231 on
                                                                             ``u_bank_regs_2...[46]/SE``
                                                                             (``net8421``), its wires taken out
   2      7.6 min; 1,624 markers,     114 markers in 15.1 min; stopped       DRT-1231 on two SI pins of
          15.5 min                    in iteration 2                         ``u_crossbar.slot_neighbor``
                                                                             (``net9136``, ``_001488_``)
   3      7.1 min; 1,736 markers,     227 markers in 16.9 min; 212 in        stopped by hand in iteration 3
          15.8 min                    1.5 min; stopped                       after 90 min in all
   =====  ==========================  =====================================  ==================================

The restart works in the session that failed: the router starts again from
its pin access, with the database as it was before the route plus the named
nets taken out, and it met the same pins as the separate reproduction runs
above. Each restart repeats the pin access and the first two iterations
(about 40 minutes at 7 threads), so two restarts cost more than the whole
route saves. The 212 markers left after the third start's second iteration
are mostly M2 shorts (126) and end-of-line keep-outs (33):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 212.
   Viol/Layer          M2     M3     V3     V5     M6
   CutSpcTbl            0      0      7      3      0
   EOL                  5      3      0      0      0
   Metal Spacing        6     11      0      0      0
   Recheck              2      0      0      0      0
   Short              126      6      0      0      1
   eolKeepOut          33      9      0      0      0

Where those shorts lie was not read: the run stopped before writing its
marker report. Kept M2 wires of other nets cross a pin of 907 of the 1,217
new cells (section 2), which would give shorts that only a move of the kept
net removes; that is a guess, not a finding.

5. Not checked
==============

No incremental route has ended clean yet, so its iteration count, its
extracted setup and hold and its antenna check are not known, and the stage
has not been run through ``make flow-eco FLOW_ECO_ROUTE=incremental``. The
fallback to a full route after a failed incremental one was run only with the
router replaced by a stub that fails once and then passes or leaves markers;
its reasons and messages came out as intended. Why the scan pins lose their
access points was not found, so each such pin still costs a restart. With the
rule off, a new wire may pass a kept clock wire at the default 18 nm instead
of the rule's 36 nm. Each iteration before the third visits the whole die,
so the time gained over a full route depends on how few restarts the route
needs. eco-2's 10,063 markers were not rerun. ``signoff`` was not run.
