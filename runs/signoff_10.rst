.. ----------------------------------------------------------------------------
.. signoff_10.rst    layout of release 1.2's RTL with the timing changes
.. ----------------------------------------------------------------------------

===================================================================
signoff-10: the layout of release 1.2's RTL with the timing changes
===================================================================

What was run
============

signoff-10 builds the layout of the RTL of commit ff2c884, which adds to
signoff-9's the registered box extents of the sample generator and the ICGx2
gates of the bank SRAM clocks (record ``signoff_9.rst``, section 5), with the
flow of commit 132539c, whose ECO repairs hold on the routed wires.
``make signoff`` ran in a clean clone with an empty HOME and a build folder
of its own, on the machine of signoff-9. A first start at commit 8825d16 was
stopped in its clock stage when the ICGx2 change came, and the run started
again from synthesis at 22:42.

1. Stages up to the global route
================================

.. table:: Stage times (stamps of the build) and figures

   ============  ========  =======  ==============================================================
   Stage         Time (s)  Peak     Figures
   ============  ========  =======  ==============================================================
   synthesis          180  0.5 GB   86,494 cells, 11,752 flops, 304 ICGx1 and 8 ICGx2 (synthesis
                                    report)
   floorplan           28  0.9 GB   die 263.088 x 133.920 um
   grid                 9  0.6 GB
   placement          286  1.7 GB   design area 18,215 um2, 54% utilization
   clock tree       2,226  3.0 GB   83 leaf buffers on 73 nets; setup repair of 1,047 ends to
                                    +2.9 ps (400 buffers); hold repair of 3,051 ends left
                                    -44.3 ps on one scan input (RSZ-0064, 120 hold buffers)
   global route       627  3.1 GB   no overflow (M2 48.2% used), 705,139 um; setup repair of 94
                                    ends to +10.0 ps (53 buffers, 91 resized); hold +2.2 ps (9
                                    hold buffers); port skew 27.1 ps (clk), 35.5 ps (ring_clk)
   ============  ========  =======  ==============================================================

On the placed database with placement parasitics and ideal clocks (a
session of its own), the operand registers of the sample generator have
536.7 ps of setup slack (signoff-9: -20.7 ps on its global route). The new
extent registers read -27.7 ps there, on the path from
``u_proposal_seq.proposal_box`` through the compare and subtract. They are
clocked through the command gate, whose registers in signoff-9 took their
clock late (``command_box[32]`` at 598.8 ps against a clock mean of
554.3 ps on the extracted route), so the clock tree may give this path time
back. It is read again at the clock stage.

.. code-block:: text

   clock: 83 leaf buffers on 73 clock nets with registers over 25.0 um from their driver
   scan: 16 chains walked leaf by leaf, latest first, hops between clock leaves 8779 before, 1973 after, 0 buffers swept
   clock: clk balanced, global-route parasitics, 10949 registers, mean 542.5 ps, min 478.5, max 676.2
   clock: ring_clk balanced, global-route parasitics, 803 registers, mean 207.1 ps, min 134.5, max 270.4
   port skew: global route clk, mean 557.1 ps over 10949 registers, 620 port registers, worst 27.1 ps (u_pool_out.read_pointer[0]$_SDFFE_PP0P_), 0 over 50 ps
   port skew: global route ring_clk, mean 206.9 ps over 803 registers, 155 port registers, worst 35.5 ps (u_cfg_regs.copy_state[0]$_SDFFE_PP0P_), 0 over 50 ps

The setup repair of the clock stage closed the extent paths with the rest
(+2.9 ps over all ends), and the global route meets setup with its 10 ps
margin, where signoff-9's read -19.4 ps.

2. The rest of the run
======================

The session that ran this record ended during the detailed route, and its
build folder was lost with the machine, so the route and every later stage
of this run were not carried on. A ``make signoff`` of commit 9d56fc0 (this
run's RTL and flow, with later documents only) from a clean checkout, run to
the end on two other machines, ended SIGNOFF FAIL on three checks. The
figures below are that run's report as it was passed on; they were not
reproduced here.

.. code-block:: text

   equiv:registers: 3 of 11773 registers' next states differ from the synthesised netlist:
     u_nms.u_iou.area_sum_5[26], [27], [28]
   electrical:slew/func/SS and slew/shift/SS: 2 pins over; worst
     u_kept_store.u_gate_read.u_icg/GCLK 0.3591 ns, u_kept_store.u_gate_write.u_icg/GCLK 0.3506 ns (at most 0.32)
   slack:setup/func/SS: -0.015178 ns, u_crossbar.slot_neighbor[138] to
     u_lerp_slot_0.g_lane[1].bottom_product[15]; 16 of 24552 endpoints miss, by 0.1578 ns in all

Causes, and the run that carries each mend (record ``signoff_11.rst``):

- equiv: the clock stage's scan restitch moved the scan-out tap of each chain
  whose last flop changed by moving the input of the buffer next to the old
  last flop. Where placement's repair had given that buffer the flop's
  functional loads as well, they moved with it to the new last flop. On
  signoff-11's placed database the old step left 10 registers differing
  (``u_nms.u_iou.area_sum_5[24:28]`` and ``threshold_i_5[27:31]``; the
  gates behind ``area_a_4[24]`` read a sorter key instead) and the mended
  step none (sign-off's ``equiv`` on each).
- electrical: the register files' port clock gates were ICGx1 cells driving
  the macros' clock pins; they are now the macro clock gate (ICGx2).
- slack: that run's flow log was not seen here. After the ECO's route, the
  flow's only setup step was then the SLVT swaps of the worst path, which
  end when that path has no cell left to swap. Setup is now also repaired by
  sizing on the routed wires, with a route of the changed nets
  (``flow/eco_routed.tcl``).
