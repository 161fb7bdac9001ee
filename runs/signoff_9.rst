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

The detailed route took 3,567 s on 14 threads (peak 35.8 GB) and ended clean
with no antenna violation. Markers by iteration were 24,847 / 2,841 / 1,527
/ 36 / 4 / 4 / 0, and the routed wire is 568,459 um (signoff-8: 11,050 s and
582,686 um, signoff-7: 10,436 s and 488,481 um). Nothing else ran on the
machine beside it but the short analysis sessions of section 1.

3. ECO
======

The ECO stage started at 20:48. On the extracted route it read:

.. code-block:: text

   eco: routed, extracted clk, 10929 registers, mean 554.3 ps, min 476.3, max 719.9
   eco: routed, extracted ring_clk, 803 registers, mean 207.8 ps, min 131.5, max 241.3
   port skew: routed, extracted clk, mean 554.3 ps over 10929 registers, 623 port registers, worst 38.8 ps (u_pool_out.pool_tdata[27]$_DFF_P_), 0 over 50 ps
   port skew: routed, extracted ring_clk, mean 207.8 ps over 803 registers, 153 port registers, worst 35.5 ps (u_cfg_regs.working_enable$_SDFFE_PP0P_), 0 over 50 ps
   eco: 35 max slew violations
   eco: routed setup -107.8 ps (59 ends), hold -4.7 ps (33 ends)
   eco: no clock sink over 200.0 ps of slew

The clock mean is within 1% of its global-route estimate (550.5 ps), so the
slow clock net of signoff-8 did not recur and the clock split did not act.
Setup came out 87 ps worse than on the global route. The useful-skew step
put in 43 stages (three each on the sample generator's three operand clock
nets, two or one elsewhere in the NMS overlap unit and the lerp slots) and
left setup at -55.4 ps on 19 ends and hold at -17.4 ps on 30. The setup
repair then resized 18 cells and swapped pins on 7 (worst +4.4 ps on its
estimate), and the hold repair put in 288 buffers (+10.0 ps).

The route of the 775 changed nets among the kept wires restarted once on
DRT-1231 (``u_bank_regs_6.read_data[31]``, whose net was taken out) and left
40 markers after ten iterations, so the stage routed the whole design again
(99,732 nets, clean). On that route:

.. code-block:: text

   eco: repaired setup -66.4 ps (19 ends), hold -21.1 ps (8 ends)
   eco: repaired, extracted clk, 10929 registers, mean 577.6 ps, min 489.4, max 749.8
   port skew: repaired, extracted clk, mean 577.6 ps over 10929 registers, 623 port registers, worst 40.2 ps (u_pool_out.pool_tdata[27]$_DFF_P_), 0 over 50 ps
   eco: 0 data-path cells swapped to their SLVT twins on the routed wires

The stage took 3,262 s (peak 36 GB) and the final stage 200 s. The 14
operand registers of the sample generator fail setup by 36.8 to 66.4 ps,
each from ``u_sample_gen.command_box[32]``. On the extracted route the
buffer at the head of that path drives 32.9 fF where the global route gave
8.1 fF, and the data path takes 960 ps against 845 ps. The compare of
``x2 >= x1`` and the subtract behind the extent are 16-bit ripple chains of
``MAJx2`` cells, so neither skew nor sizing makes up the cycle. The RTL now
registers the extents with the command box (commit 84eb385), which takes
that path out of the cycle, so the next layout starts from that RTL.

4. Sign-off
===========

``make signoff`` stopped once at its power-sources check, because the
committed bump feed points were of an earlier grid (this layout's die is
263.952 x 134.460 um). The feed points of this grid, written by
``flow/bumps.tcl``, were put in the clone and committed (8825d16), and
``make signoff`` was started again; every stage stood. The views were copied
into the clone's ``views/`` once the views stage had written them, so that
``rebuilt`` compares the views of this layout.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 195 s
           fail slew/func/SS: 2 pins over; worst u_bank_7.u_gate_ram.u_icg/GCLK 0.3386 ns (at most 0.32), u_bank_6.u_gate_ram.u_icg/GCLK 0.3312 ns (at most 0.32)
   FAIL  slack        29 of 36 items passed, 196 s
           fail setup/func/SS: -0.066407 ns (at least 0), u_sample_gen.command_box[32]$_DFF_P_/QN to u_sample_gen.operand[11]$_DFFE_PP_/D; 19 of 24512 endpoints miss, by 0.7175 ns in all
           fail hold/func/SS: -0.011267 ns (at least 0), u_bank_regs_3.ram_write_data[49]$_DFF_P_/QN to u_bank_3.u_ram/wd_in[49]; 5 of 24507 endpoints miss, by 0.0227 ns in all
           fail hold/func/FF: -0.021114 ns (at least 0), u_sample_gen.lanes[2]$_DFF_P_/QN to u_sample_gen.locate_lanes[2]$_DFF_P_/D; 5 of 24507 endpoints miss, by 0.05045 ns in all
   SIGNOFF FAIL erigeron_roi (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, levels, faults, record

Every other check passes, among them clocks (port skew and clock slew),
equiv, crossings, gatesim (24 of 24), bench, coverage, mutants, IR, DRC, LVS
and routing. ``lock`` had no lock folder to compare in the clone, and ``record``
wrote its 21 figures to the clone's ``runs/signoff.csv`` without comparing
them. The two slew misses are the clock pins of the
SRAMs of banks 6 and 7, each driven alone by its ``ICGx1`` write gate,
which no ECO step sizes, since synthesis bars the ``ICG*`` cells.


The own checks of the same ``make signoff`` pass on the final database: cell
mix (gated flops 99.45%, SLVT cells 8.08%), the four-state run after reset,
the power ratios (idle 5.8% and partial load 41.2% of full-load
standard-cell power, 0.963, 6.791 and 16.475 mW) and the scan shift (16
chains, 11,732 of 11,732 flops). Sign-off's record has cell area
13,372.2 um2, die 35,491 um2, 567,428 um of wire and 62.018 mW at full load.
``runs/signoff.csv`` keeps the record of signoff-7, whose layout is the
signed-off one. ``doc/layout_routed_signoff9.png`` is this run's final GDS,
drawn by ``scripts/gds_picture.py`` at 2000 pixels.

5. What follows
===============

The layout is not carried on. Three changes follow from it, each tried on
this run's databases in a session of its own:

.. table:: Changes after signoff-9

   ====================================  =================================  ==========================================
   Miss                                  Change                             Trial on signoff-9's databases
   ====================================  =================================  ==========================================
   setup -66.4 ps, sample generator      extents registered with the box    none (RTL; ``make verify`` passes)
                                         (84eb385)
   hold -21.1 ps after the ECO's route   hold repair on the routed wires,   40 buffers, 74 nets routed clean,
                                         ``flow/eco_hold.tcl`` (132539c)    hold -21.1 to +5.3 ps
   SRAM clock slew 339 ps (limit 320)    ``ICGx2`` for the bank SRAM        158 to 175 ps with the cell swapped
                                         clock gate (ff2c884)
   ====================================  =================================  ==========================================

Run signoff-10 builds the layout of that RTL and flow.
