.. ----------------------------------------------------------------------------
.. route_4.rst    detailed route and ECO of the unit-gate tree (release 1.1)
.. ----------------------------------------------------------------------------

=====================================================================
route-4 and eco-5: the unit-gate tree routed, and its ECO
=====================================================================

route-4 is the detailed route of grt-7 (the unit-gate clock distribution of
release 1.1 on wires fitted to extraction, record ``cts_7.rst``), built by
``make signoff`` in a clean clone of commit 5426545 with an empty build
folder and an empty HOME (run signoff-4). Its placement, clock tree and
global route came out identical to the stage-by-stage build of cts-7 and
grt-7: the clock-stage databases are byte-identical, and the global-route
databases give the same DEF and the same routing guides. eco-5 is the ECO
stage on route-4, which needed three changes of ``flow/eco.tcl`` before it
ran through (section 2).

1. Detailed route
=================

The route stage took 6,142 s at a peak of 33.9 GB (12 threads), and ended
clean in seven iterations, with no antenna violation:

.. code-block:: text

   iteration        0      1    2   3  4  5  6
   markers     21,757  1,956  975  23  1  1  0      (route-3: 20,675 / 1,900 / 887 / 41 / ... / 0)
   Total wire length = 482398 um.        (route-3: 454,425 um)
   Total number of vias = 902711.
   [INFO ANT-0002] Found 0 net violations.

The wire is 6% longer than route-3's: the unit gates at the roots of their
subtrees and the gates of the macro clock pins add clock nets. Iteration 0
took 27 min and iteration 1 37 min.

2. ECO
======

Extracted in a session of its own, the routed database read:

.. code-block:: text

   eco: routed, extracted clk, 10918 registers, mean 553.1 ps, min 473.9, max 629.6
   eco: routed, extracted ring_clk, 802 registers, mean 217.8 ps, min 150.0, max 248.6
   port skew: routed, extracted clk, ... 582 port registers, worst 14.6 ps (u_pool_out.pool_tdata[25]$_DFF_P_), 0 over 50 ps
   port skew: routed, extracted ring_clk, ... 153 port registers, worst 31.3 ps (u_cfg_ring.ring_out_valid$_SDFF_PP0_), 0 over 50 ps
   eco: routed setup -17.4 ps (14 ends), hold -5.1 ps (14 ends)

The fitted wires of record ``wire_rc`` held: grt-7 estimated the ``clk``
register mean at 554.7 ps and extraction gives 553.1 ps (1.0's grt-5:
550.8 against 483.9), port skew 10.3 and 30.8 ps against 14.6 and 31.3 ps
extracted, and hold moved from +5.0 ps to -5.1 ps on 14 ends (route-3: to
-14.1 ps on 67 ends). Setup moved from +0.06 to -17.4 ps on 14 ends, most of
them enables of unit gates (``u_bank_regs_4.u_gate_unit.u_icg/ENA``,
``u_sample_gen.u_gate_coordinate.u_icg/ENA``) and registers of the proposal
sequencer and bin sum. The global-route stage had repaired setup to a margin
of 0 ps.

This was the first ECO of the block with setup to repair, and the stage
failed twice before it ran through:

- With the stage as it was (the repair inside an incremental global route),
  the setup repair stopped with RSZ-0074 while buffering the net of
  ``u_proposal_seq.state[1]``: its global route reached 1 of its 3 pins.
  That ended the first ``make signoff`` after 3 h 15 min 54 s.
- With the repair moved out of the incremental global route, the first cell
  that the setup repair swapped to another threshold voltage crashed the
  global router (segmentation fault in ``GlobalRouter::addDirtyNet``, called
  from the database callback of ``dbInst::swapMaster``).
- The stage now keeps the incremental global route and repairs setup without
  buffering or cloning (``-skip_buffering -skip_gate_cloning``), with a setup
  margin of 5 ps, then hold on its own with the margin of 10 ps.

.. code-block:: text

   repair_timing -setup_margin 5 -hold_margin 10 -repair_tns 100 -setup -skip_buffering -skip_gate_cloning -verbose
   [INFO RSZ-0094] Found 15 endpoints with setup violations.
       final | 0 | 18 | 0 | 0 | 5 | +0.0% | 5.611 | 0.0 | 0.0 | 0 | u_proposal_seq.run_floor\[3\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 18 instances: 4 up, 0 up match, 0 down, 14 VT
   repair_timing -setup_margin 5 -hold_margin 10 -repair_tns 100 -hold -verbose
   [INFO RSZ-0046] Found 1659 endpoints with hold violations.
       final | 0 | 261 | 0 | +0.5% | 10.001 | 0.000 | u_lerp_slot_0.g_lane[7].fraction_y_horizontal[0]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 261 hold buffers.

Setup reached +5.6 ps with 18 cells resized (14 of them to a faster
threshold voltage) and pins swapped on 5; hold repair inserted 261 buffers
(eco-3: 1,217), since only 14 ends missed hold against 67 in route-3.

Legalization moved 1,398 cells (the 279 new and resized cells among them;
the stage prints the same count as "new or resized", which overstates it),
and the whole design was routed again on the ECO's global route:

.. code-block:: text

   eco: 1398 new or resized cells, the wires of all 94756 routed nets taken out
   iteration        0      1    2   3  4
   markers     22,173  2,085  940  10  0
   Total wire length = 484109 um.
   [INFO ANT-0002] Found 0 net violations.
   eco: repaired setup -3.9 ps (2 ends), hold 4.9 ps (0 ends)
   port skew: repaired, extracted clk, ... worst 14.3 ps (u_pool_out.pool_tdata[25]$_DFF_P_), 0 over 50 ps
   port skew: repaired, extracted ring_clk, ... worst 31.7 ps (u_cfg_ring.ring_out_valid$_SDFF_PP0_), 0 over 50 ps

The stage took 5,853 s at a peak of 35.3 GB, 1 h 24 min 52 s of it in the
detailed route. Routing every net again moved setup from +5.6 ps (the repair's
estimate) to -3.9 ps on 2 ends, the worst at
``u_proposal_seq.run_floor[3]$_DFFE_PP_/D`` after a path of 17 cells; hold
came out at +4.9 ps of the 10 ps margin.

3. Setup left by the route
==========================

A cell swapped for its SLVT twin keeps its footprint and pins, so the routed
wires stay valid. ``flow/eco_vt.tcl`` swaps data-path cells of the worst path
one at a time (no register, clock gate or clock-tree cell), and undoes a swap
that lowers the worst setup or takes hold below its floor. Run on a copy of
eco-5's database with eco-5's extracted parasitics and the SDC read after
them, with a margin of 2 ps:

.. code-block:: text

   test: before setup -3.9 (2), hold 4.9 (0)
   test: 5 swapped; setup 2.3 (0), hold 4.9 (0)

The ECO stage now runs it after its route, with a margin of 3 ps, once the
routed database has been extracted in a session of its own. That stage has
not yet run on route-4 as a whole, so signoff-4, which was built before it,
carries eco-5's -3.9 ps.

With the SDC read before any parasitics were loaded (as the stage read it
before commit 5426545), the same database and parasitics read hold -1.3 ps
on 4 ends instead of +4.9 ps: the port budgets take their reference
registers from the clock arrivals present when the SDC is read.

4. Against release 1.0
======================

.. table:: route-4 and eco-5 against route-3 and eco-3 (flow figures, extracted at SS and FF)

   ====================================  ====================  ====================
   Figure                                route-3 / eco-3       route-4 / eco-5
   ====================================  ====================  ====================
   Routed, before the ECO: setup / hold  +15.9 / -14.1 ps      -17.4 / -5.1 ps
   Ends missing setup / hold             0 / 67                14 / 14
   Hold ends at the ECO's 10 ps margin   1,460                 1,659
   Cells added by the ECO                1,217                 261, and 18 resized
   After the ECO: setup / hold           +9.9 / +2.9 ps        -3.9 / +4.9 ps
   Port skew clk / ring_clk              27.4 / 26.6 ps        14.3 / 31.7 ps
   ``clk`` register mean, extracted      483.9 ps (route-3)    552.3 ps
   Wire length after the ECO             455,572 um            484,109 um
   Route / ECO stage time                5,072 / 5,140 s       6,142 / 5,853 s
   ====================================  ====================  ====================

5. Slew after the ECO
=====================

Sign-off (signoff-4) found max-slew misses on eco-5's database at every
corner, which the ECO stage does not look for: the worst is 447 ps against
the 320 ps limit at SS, at the scan input
``u_lerp_slot_1.g_lane[0].vertical_product[17]$_DFF_P_/SI``, and several
are at the QN outputs of scan flops (``u_proposal_seq.run_floor[9]``,
``u_bin_accum.partial_sum[5]``, 394 to 408 ps). On a copy of the database with
eco-5's parasitics, ``repair_design`` inside the incremental global route ran
without error, inserted 10 buffers in 5 nets and left 11 of 50 violating pins,
all on those nets: the drivers are SDFHx1 flops, which the flow's
``DONT_USE_CELLS`` (``SDF*``) keeps the resizer from sizing up. Why release
1.1 meets this where release 1.0 did not was not found; the scan chains walked
latest clock first (cts-7) give longer scan hops, which would fit the scan
input, but that was not measured.
