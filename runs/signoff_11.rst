.. ----------------------------------------------------------------------------
.. signoff_11.rst    layout of release 1.2's RTL with the register-file clock gates
.. ----------------------------------------------------------------------------

==========================================================================
signoff-11: the layout of release 1.2's RTL with the register-file gates
==========================================================================

What was run
============

signoff-11 builds the layout of the RTL of commit ef2b4e6, which adds to
signoff-10's the macro clock gate (ICGx2) on both ports of each register
file, with the flow of commit d3528ab: the scan restitch of the clock stage
keeps the functional loads of a shared buffer where it moves a chain's
scan-out tap (7f465f9), and the ECO repairs setup as well as hold on the
routed wires, in two rounds at most (ae01cac, 76735f4, d3528ab). Record
``signoff_10.rst``, section 2, gives the misses that these mend.
``make flow-route`` and then ``make signoff`` ran in a clean clone with an
empty HOME and a build folder of its own, on a new machine (Debian 13,
OpenROAD 26Q2, Yosys 0.69). The clone took ``main`` after the route.

A first start at commit ae01cac ran synthesis (192 s), the floorplan, the
placement, a clock stage of 3,069 s and a global route of 719 s. Sign-off's
``equiv``, run on that clock stage's database, failed on 10 registers
(``u_nms.u_iou.area_sum_5[24:28]`` and ``threshold_i_5[27:31]``): the
buffer ``wire9397`` that drives ``area_a_4[24]``'s adder gates had been
moved, with the scan-out tap of the chain whose last flop that was, onto a
sorter key register. The same ``equiv`` passed on the floorplan and
placement databases. The run was stopped in its detailed route and started
again from the clock stage at 05:53 with the mended restitch; the stages
up to placement stand from the first start.

1. Stages up to the detailed route
==================================

.. table:: Stage times (stamps of the build) and figures

   ============  ========  =======  ==============================================================
   Stage         Time (s)  Peak     Figures
   ============  ========  =======  ==============================================================
   synthesis          192  0.5 GB   86,494 cells, 11,752 flops, 300 ICGx1 and 12 ICGx2 (synthesis
                                    report)
   floorplan           38  0.9 GB   die 263.088 x 133.920 um, as signoff-10's
   grid                12  0.6 GB
   placement          368  1.7 GB   design area 18,215 um2, 54% utilization
   clock tree       4,158  2.9 GB   68 leaf buffers on 55 nets; setup repair of 1,192 ends to
                                    -6.9 ps on 5 ends (392 buffers, 641 resized, 96 pin swaps,
                                    10 clones); hold repair of 3,033 ends left -19.6 ps on one
                                    scan input (RSZ-0064, 58 hold buffers)
   global route       759  3.0 GB   no overflow (M2 47.9% used), 694,278 um; setup repair to
                                    -13.1 ps on 5 ends (u_nms.u_iou.weighted_sum_6[30]; 33
                                    buffers, 87 resized); hold +12.0 ps (228 hold buffers);
                                    port skew 25.0 ps (clk), 34.0 ps (ring_clk)
   detailed       3,643  36.6 GB  0 markers after 23,323 at the first iteration; 543,205 um,
   route                            921,076 vias
   ============  ========  =======  ==============================================================

Sign-off's ``equiv`` passed on this start's clock-stage database (6 of 6
items), where the first start's had failed.

2. ECO
======

The ECO read, on the extracted route: setup -25.3 ps on 89 ends, hold
-6.0 ps on 23 ends, 30 slew violations, port skew 28.4 ps (clk) and
34.3 ps (ring_clk), and no clock sink over 200 ps of slew.

The first ECO start (commit d3528ab) stopped in its useful-skew step after
three stages: the third group's second stage took a register whose clock pin
was still ahead of the first stage, and insert_buffer stopped with
ODB-1200. Commit d5f5694 lets a further stage take only registers behind
the last one, and ``make signoff`` was started again at 08:23; the stages up
to the route stand.

The second start (commit d5f5694):

- Useful skew: 72 stages. The flow's report right after them read setup
  -1,070.7 ps on 9 ends. The setup repair that followed, in the same
  session, began at -23.4 ps on 31 ends (with EST-0027: no estimated
  parasitics, wire load models used). The cause of the first reading was
  not traced.
- Repair, on estimates: the setup repair ended at +5.0 ps (16 resized,
  2 pin swaps), and the hold repair at +10.0 ps with 416 hold buffers.
  Slew: 6 drivers were swapped to SLVT, leaving no slew violation.
- Route of the changed nets: 509 new or resized cells, 1,032 nets, and two
  restarts on DRT-1231 at scan-enable pins. It left 481 markers after ten
  iterations: 274 shorts, 164 end-of-line keep-outs and 43 others, many
  of them on M2 and M3 at the west edge among the ``fill_tdata`` input
  pins. The stage then took out all 96,193 routed nets' wires and routed
  the whole design again, starting at 08:50.
- The whole-design route did not end clean: it reached 481 markers at its
  fifth iteration and kept that count to its last. ``design_is_routed``
  held, so the stage went on with those markers in the database. The flow
  then read setup -36.7 ps on 10 ends and hold +0.7 ps, port skew 30.7 ps
  (clk) and 35.6 ps (ring_clk).
- Round 1 of the repair on the routed wires: 18 cells changed, 62 nets
  routed again, again 481 markers after ten iterations, so the whole design
  was routed again, with the same 481 markers. The flow then read setup
  -8.4 ps on 2 ends and hold -0.3 ps on 1 end.
- The run was stopped at 09:53, at the start of round 2. Round 2 with its
  whole-design route, the final stage, the views and the sign-off run would
  have taken about two hours more by this run's and signoff-9's stage
  times, past the point at which this session had to land.

3. The markers
==============

The markers do not come from the route stage, whose route ended with none.
They appear with the ECO's cell changes, and the router clears none of them
after its fourth iteration, neither in the route of the changed nets nor in
the whole-design route.

- By type: 274 shorts, 164 end-of-line keep-outs, 21 metal spacings,
  12 end-of-line spacings, 6 cut spacings and 4 cut shorts. They lie on M2
  (134 shorts) to M6.
- 218 of them touch clock nets: 62 nets of the tree and 17 of the
  useful-skew stages' nets.
- 11 touch ``fill_tdata`` input nets. Near the west edge they sit among
  those input pins, where
  rows of hold buffers from the clock stage and the ECO (``hold11*`` and
  ``hold17*``) fill every site between the decap fill.

Sign-off's ``routing`` check, which checks the technology LEF's rules tile
by tile on the database's wires, passed on the ECO's database (section 4).
So these are the router's own markers, and not LEF rule violations. The
kit's DRC deck was not run, since no GDS was written. Section 5 gives
their cause.

4. Sign-off checks on the ECO's database
========================================

``signoff run --only equiv,structure,electrical,slack,clocks,routing`` ran
on the ECO's database after round 1, a copy of ``5_route.odb`` written at
09:50, with files.odb pointing at it. No GDS or views were made from it, so
drc, lvs, power, ir, rebuilt and the other checks were not run.

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   FAIL  slack        33 of 36 items passed
         fail setup/func/SS: -0.008414 ns, u_topk_sorter.g_group[2].new_key_q[0] to
              u_topk_sorter.g_group[2].u_gate_entries.u_icg/ENA; 2 of 24552 endpoints miss
         fail hold/func/FF and hold/shift/FF: -0.000313 ns, u_cfg_regs.configuration[12] to
              u_proposal_seq.g_entry[26].floor_row[8]/SI; 1 of 24547 endpoints miss

Of the three misses reported for 9d56fc0, equiv and electrical pass on this
layout. Setup improved from -15.2 ps on 16 ends to -8.4 ps on 2 ends, and is
still missed. A hold miss of 0.3 ps at one scan input is new.

5. The markers' cause
=====================

The placement of the ECO's database (5_route.odb, after round 1) was read
in a session of its own (``detailed_route -droute_end_iter 8`` and the route
stage's other arguments, 14 threads), with every signal wire taken out.

- Of the 481 markers, 413 lie on a net that has a pin on one of the 526
  new or resized cells (416 hold buffers, 72 useful-skew stages, 38
  resized cells), although only 55 lie over such a cell (within 0.3 um).
  No new cell overlaps another, and each has its row's orientation.
- With ``pin_access`` and a full ``global_route`` run first, as the
  global-route stage runs them (same layer settings: no overflow,
  697,247 um against the stage's 694,278 um), the route read 23,176
  markers at its first iteration, then 2,280 and 11, and none at the
  fourth. The route stage of this run read 23,323, 2,489, 1,360 and 15.
  The ECO's whole-design route, on the guides of the incremental global
  route, read 22,119, 2,596, 1,645, 493 and then 481 to its last.

So the markers came from the guides that the incremental global route
left for the changed nets, or from the pin access that it ran without;
the session did not separate the two. The ECO stage now runs both before
its whole-design route (commit 9cbd2f7, ``flow::route_whole``), and the
whole-design route is its default. The session took 72 minutes, from
reading the database to writing the routed one.
