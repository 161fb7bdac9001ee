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
