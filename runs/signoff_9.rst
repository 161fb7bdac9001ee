.. ----------------------------------------------------------------------------
.. signoff_9.rst    layout of release 1.2's RTL, repairs 2 and 3
.. ----------------------------------------------------------------------------

================================================
signoff-9: the layout of release 1.2's RTL
================================================

What was run
============

signoff-9 builds the layout of the RTL of repairs 2 and 3 (records
``repair_2.rst`` and ``repair_3.rst``) with ``make signoff`` in a clean clone
of commit 67615cd, with an empty HOME and a build folder of its own, on a
machine of 15 cores and 47 GB. Its RTL, constraints and flow files up to the
detailed route equal those of commit f9ccecb on ``main``. The ECO stage must
run with the ECO script of commit e06e919, which moves the clock split into
the repair step, so the clone takes ``main`` before that stage. The run
started at 18:29.

1. Stages up to the global route
================================

.. table:: Stage times (stamps of the build) and figures

   ============  ========  =======  ==============================================================
   Stage         Time (s)  Peak     Figures
   ============  ========  =======  ==============================================================
   synthesis          179  0.5 GB   87,917 cells, 11,732 flops (synthesis report)
   floorplan           26  1.0 GB
   grid                 8  0.7 GB
   placement          291  1.8 GB   design area 18,365 um2, 54% utilization
   clock tree       3,717  3.1 GB   96 leaf buffers on 82 nets; setup repair of 415 ends to
                                    -34.2 ps (228 buffers, 390 resized, 7 clones); hold repair
                                    of 3,755 ends (3,383 s) left -3.0 ps on one scan input
                                    (RSZ-0064)
   global route       556  3.2 GB   no overflow (M2 49.1% used), 724,814 um; setup repair of 69
                                    ends to -19.4 ps on 14 ends (90 buffers, 96 resized); hold
                                    +6.3 ps; port skew 33.9 ps (clk), 34.0 ps (ring_clk)
   ============  ========  =======  ==============================================================

.. code-block:: text

   clock: 96 leaf buffers on 82 clock nets with registers over 25.0 um from their driver
   clock: clk before balancing, global-route parasitics, 10929 registers, mean 504.5 ps, min 117.4, max 691.9
   scan: 16 chains walked leaf by leaf, latest first, hops between clock leaves 8867 before, 1924 after, 0 buffers swept
   clock: clk balanced, global-route parasitics, 10929 registers, mean 550.5 ps, min 468.7, max 693.6
   clock: ring_clk balanced, global-route parasitics, 803 registers, mean 201.7 ps, min 127.4, max 233.3
   port skew: global route clk, mean 546.9 ps over 10929 registers, 623 port registers, worst 33.9 ps (u_pool_out.pool_tdata[27]$_DFF_P_), 0 over 50 ps
   port skew: global route ring_clk, mean 202.6 ps over 803 registers, 153 port registers, worst 34.0 ps (u_cfg_regs.working_enable$_SDFFE_PP0P_), 0 over 50 ps

Beside the clock stage the machine ran only ``make verify``, the random
power-up runs of repair 3 and one local CI run. The clock stage took
3,717 s (signoff-8: 6,595 s, signoff-7: 4,657 s).

Setup at the global route
-------------------------

A session of its own on the global-route database (``estimate_parasitics
-global_routing`` with the flow's layer parasitics) reads setup -20.7 ps
(TNS -154.6 ps) and hold +6.4 ps. Of the 15 failing ends, 14 are
``u_sample_gen.operand[*]``, all from ``u_sample_gen.command_box[0]``
through a chain of 30 SLVT cells (mostly ``MAJx2``) of 845 ps. The launch
register sits on the command gate's subtree and gets its clock at 623.5 ps,
the capture registers on the setup gate's subtree at 453.7 ps, so the path
loses 170 ps of clock skew less 55 ps of reconvergence pessimism. In
signoff-8 the same group read -26.3 ps on the extracted route. The 15th end
is ``u_lerp_slot_1.g_lane[7].top_product[15]`` (-5.6 ps).

The same session with M4 and M5 costed at 0.16 fF/um, as wire without the
clock rule extracts, reads no clock sink over 150 ps of slew (the highest
on the estimate is 120.8 ps, a lane gate of the crossbar), setup -51.9 ps,
hold -13.2 ps and port skew 41.1 ps, so the slow clock net of signoff-8 is
not expected here. The detailed route was started as it stood (make went
on to it at once).

Useful skew for the ECO
-----------------------

Resizing and SLVT swaps cannot recover a chain that is all SLVT already, so
the ECO stage gains a step (``flow/eco_skew.tcl``, commit 833845d) that puts
BUFx2 stages ahead of the clock pins of failing registers, grouped by clock
net, while each register keeps 30 ps of hold slack at its data input and of
setup slack at its outputs. Scan inputs are left to the hold repair that
follows. The same session on a copy of the global-route database, with the
incremental global route started as in the ECO, gave:

.. code-block:: text

   BEFORE wns -20.679458228509052 whs 6.392997268244195 tns -154.57846175997238
   eco: clkskew_119198 delays the clock of 5 registers on clknet_4_12_0_u_sample_gen.clk_setup, worst setup among them now 2.6 ps
   eco: clkskew_219199 delays the clock of 1 registers on clknet_4_12_0_u_sample_gen.clk_setup, worst setup among them now 19.2 ps
   eco: clkskew_319200 delays the clock of 8 registers on clknet_4_9_0_u_sample_gen.clk_setup, worst setup among them now 13.9 ps
   eco: clkskew_419201 delays the clock of 1 registers on clknet_2_1__leaf_u_lerp_slot_1.g_lane[7].clk_product, worst setup among them now 11.6 ps
   eco: clkskew_519202 delays the clock of 1 registers on clknet_4_8_0_u_sample_gen.clk_setup, worst setup among them now 14.4 ps
   eco: clkskew_619203 delays the clock of 1 registers on clknet_2_2__leaf_u_lerp_slot_0.g_lane[6].clk_product, worst setup among them now 16.5 ps
   AFTER wns 6.016520639089478 whs 0.9316714104125909 tns 0.0

The hold slack of the delayed operand registers at D did not change
(``operand[12]`` 52.1 to 52.3 ps), since their shortest path to D is their
own enable feedback, whose launch moves with the capture. The new worst hold
of +0.9 ps is at scan inputs. In that session ``insert_buffer`` stopped the
program (signal 8 in ``dpl::Opendp::pointOffMacro``) until the placer had
been set up by a filler placement and its removal, as the ECO's
``remove_fillers`` does on the routed database.

The clone took ``main`` at 833845d during the detailed route, and a script
stopped ``make signoff`` once the route stage had ended and started it
again, so that the ECO stage is keyed by the new list of its inputs.

2. Detailed route
=================

The detailed route started at 19:51 on 14 threads.
