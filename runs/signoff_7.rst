.. ----------------------------------------------------------------------------
.. signoff_7.rst    release 1.1's layout built whole from commit b046967
.. ----------------------------------------------------------------------------

=====================================================
signoff-7: the whole layout of commit b046967
=====================================================

What was run
============

The build machine of signoff-6 was replaced, and with it the build folder:
no database of an earlier run was left. signoff-7 builds the layout of the
repaired RTL from an empty build folder, in the checkout at commit b046967,
with an empty HOME, on a machine of 15 cores and 48 GB: ``make flow-route``
from 17:56, then ``make signoff`` once the route had ended. It is the first
layout whose clock stage has the leaf buffers of commit 80157a0 and the chain
ends of commit 8366beb, the mend for signoff-6's clock-slew miss.

1. Stages up to the global route
================================

.. table:: Stage times (stamps of the build) and figures

   ============  ========  =======  ==============================================================
   Stage         Time (s)  Peak     Figures
   ============  ========  =======  ==============================================================
   synthesis          335  0.5 GB   87,146 cells (synthesis report)
   floorplan           57  0.9 GB
   grid                16  0.6 GB
   placement          498  1.6 GB   design area 18,142 um2, 54% utilization (placement log)
   clock tree       4,657  2.9 GB   87 leaf buffers on 71 nets; setup repair of 791 ends to
                                    +10.2 ps (155 buffers, 214 resized); hold repair of 3,167
                                    ends left -37.3 ps on one scan input (RSZ-0064)
   global route     1,143  3.0 GB   no overflow; 70 slew and 28 capacitance misses mended;
                                    setup +11.1 ps, hold +12.0 ps (48 hold buffers); port skew
                                    28.9 ps (clk, 615 port registers), 30.9 ps (ring_clk)
   ============  ========  =======  ==============================================================

.. code-block:: text

   clock: 87 leaf buffers on 71 clock nets with registers over 25.0 um from their driver
   clock: clk before balancing, global-route parasitics, 10926 registers, mean 514.2 ps, min 126.9, max 690.6
   scan: 16 chains walked leaf by leaf, latest first, hops between clock leaves 7670 before, 2141 after, 0 buffers swept
   clock: clk balanced, global-route parasitics, 10926 registers, mean 545.7 ps, min 461.9, max 652.7
   clock: ring_clk balanced, global-route parasitics, 803 registers, mean 222.8 ps, min 150.5, max 252.2
   port skew: global route clk, mean 546.1 ps over 10926 registers, 615 port registers, worst 28.9 ps (u_rpn_intake.beat_data_q[49]$_DFF_P_), 0 over 50 ps
   port skew: global route ring_clk, mean 223.0 ps over 803 registers, 153 port registers, worst 30.9 ps (u_cfg_regs.working_image_height[8]$_DFF_P_), 0 over 50 ps

Every chain head and last flop sits within 3.3 ps of its clock's mean, but
chain 15 (head 17.7 ps, last flop 10.5 ps).

The clock stage's hold repair stopped at -37.3 ps on
``u_lerp_slot_1.g_lane[3].fraction_y_product[0]`` (scan input), the lane
behind the far lane gates of signoff-6, and spent its last iterations on it
with no gain (total negative slack -192.9 ps from the iteration 3,970 on).
The global-route stage's repair then met hold at +12.0 ps with 48 buffers.

Clock slew, read at global route
--------------------------------

A session of its own on the global-route database (placement estimate, clock
wires on M5, SS) read the register clock pins, which sign-off's clock slew
judges: none over 60 ps, the worst 45.2 ps at
``u_box_decode.center_y_3[19]``; the lane 3 registers of lerp slot 1 are
below that. Clock-gate pins, which sign-off does not judge, still read up to
135.4 ps (the three lane gates of ``u_lerp_slot_1.g_lane[3]``), and the lane
gates of both lerp slots 88 to 135 ps.

2. Detailed route
=================

The route stage took 10,436 s on 12 threads (peak 34 GB; signoff-5 11,012 s,
route-4 6,142 s) and ended clean, with no antenna violation:

.. code-block:: text

   iteration        0      1      2   3  4  5  6
   markers     22,135  2,179  1,275  14  1  1  0      (signoff-5: 22,228 / 2,408 / 1,261 / 9 / 3 / 3 / 0)
   Total wire length = 488481 um.
   Total number of vias = 906777.
   [INFO ANT-0002] Found 0 net violations.

Iteration 0 took 43 min and iteration 1 about 70 min. Of iteration 0's
markers, 14,196 lie on M2, most of them end-of-line keep-outs (6,465) and
rechecks (5,054).

Clock slew on the extracted route
---------------------------------

The same read as above, on the routed database with the ECO stage's
extracted parasitics (``5_4_eco_before.spef``) at SS: no register clock pin
over 60 ps, the worst 47.4 ps at ``u_box_decode.center_y_3[15]``
(signoff-6, without the leaf buffers: 72.2 ps at TT on 10 pins). Sign-off
judges TT, where slews are lower than at SS; the verdict on it needs the
sign-off run, which section 4 has not reached.

3. ECO
======

The ECO stage extracted the routed design and read:

.. code-block:: text

   port skew: routed, extracted clk, mean 543.9 ps over 10926 registers, 615 port registers, worst 24.6 ps (u_rpn_intake.beat_data_q[49]$_DFF_P_), 0 over 50 ps
   port skew: routed, extracted ring_clk, mean 224.6 ps over 803 registers, 153 port registers, worst 33.2 ps (u_cfg_regs.working_image_height[8]$_DFF_P_), 0 over 50 ps
   eco: 9 max slew violations
   eco: routed setup -30.8 ps (2 ends), hold -9.2 ps (38 ends)
   eco: 1 slew drivers swapped to their SLVT twins, 0 max slew violations left
   setup repair: 13 ends, 15 cells resized (4 up, 11 to SLVT), +5.6 ps
   hold repair: 227 ends at the 10 ps margin, 78 buffers, +10.0 ps
   eco: 246 new or resized cells, the wires of all 96838 routed nets taken out

Global route estimated setup +11.1 ps and hold +12.0 ps; extraction reads
them 41.9 ps and 21.2 ps worse on a few ends (signoff-5: 34.8 and 21.2 ps).
The worst hold end after the repair is again in ``u_lerp_slot_1.g_lane[3]``
(``vertical_base[9]``, scan input).

The whole-design route that the stage then started would have ended after
this session's last landing (the route stage alone took 2 h 54 min), so it
was stopped by hand at 23:00, once its repairs had been printed. The stage
was started again at 23:00 with ``FLOW_ECO_ROUTE=incremental``: only the
changed nets are routed, with the restarts on DRT-1231 of
``flow/eco_incremental.tcl``, and the whole design only if that does not end
clean. It took out the wires of 500 nets (the stage's count of new or
resized cells, 246, counts the cells that legalization moved too), took the
clock rules off the kept wires of 722 nets, and ended clean at its first
start, with no DRT-1231 stop and no antenna violation:

.. code-block:: text

   iteration      0   1   2  3  4  5
   markers      625  40  38  3  3  0          (eco-4, second start: 1,624 / 114, stopped on DRT-1231)
   eco: incremental route clean after 1 starts
   Total wire length = 488888 um.
   [INFO ANT-0002] Found 0 net violations.
   eco: repaired setup -6.2 ps (16 ends), hold 6.4 ps (0 ends)                 (extracted)
   port skew: repaired, extracted clk, ... worst 24.4 ps (u_rpn_intake.beat_data_q[49]$_DFF_P_), 0 over 50 ps
   port skew: repaired, extracted ring_clk, ... worst 33.3 ps (u_cfg_regs.working_image_height[8]$_DFF_P_), 0 over 50 ps
   eco: 16 data-path cells swapped to their SLVT twins on the routed wires
   eco: swapped setup 5.1 ps (0 ends), hold 6.4 ps (0 ends)

The second start of the stage took 2,740 s at a peak of 34.6 GB (the pin
access and iteration 0 of the route 21 min, iteration 1 14 min, the rest
under 3 min), against 10,608 s for signoff-6's ECO with its whole-design
route. The routed setup read -6.2 ps on 16 ends after the route (the repair's
estimate was +5.6 ps), and the SLVT swaps on the routed wires took it to
+5.1 ps. The incremental route is now the stage's default
(``flow/flow.mk``), so that the committed files rebuild this layout.

4. Final stage, views and sign-off
==================================

The final stage took 393 s; the views were written and read back (the
moved-pin case failed, as it must), and ``make signoff`` went on to the
whole sign-off run with ``--record``. The views that this layout built were
copied into ``views/`` before that run, so ``rebuilt`` compares them with
themselves; they are committed with this record.

.. code-block:: text

   SIGNOFF PASS erigeron_roi: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. table:: Main figures of the sign-off run (``build/signoff/erigeron_roi/report.json``)

   ===============================  ==================================================================
   Check item                       Figure
   ===============================  ==================================================================
   setup, func, SS / TT / FF        +5.1 / +135.6 / +204.3 ps
   hold, func and shift, SS/TT/FF   +10.9 / +8.7 / +6.4 ps
   clock slew, TT                   40.8 ps at ``u_box_decode.center_y_3[15]``, 0 of 11,729 pins
                                    over 60 (signoff-6: 72.2 ps)
   port skew ``clk``, SS/TT/FF      22.6 / 20.2 / 22.8 ps over 615 port registers (limit 50)
   port skew ``ring_clk``, SS       30.0 ps over 153 port registers
   IR drop                          0.80% VDD (5.57 mV), 0.74% VSS
   cell area, die                   13,160.7 um2; 35,290.6 um2 die
   cells after synthesis            87,136 (signoff's count)
   wire                             488,888 um
   power (signoff's workload)       61.26 mW
   ===============================  ==================================================================

Each of the 29 checks passed, among them drc (2,439 s), lvs, equiv,
gatesim, crossings, bench, coverage, mutants (survivors 93, 99 and 107, as
listed), electrical and rebuilt. The run took about 47 minutes (its last
check, rtl, ended at 2,782 s).

From synthesis to the end of the sign-off run the stages took 24,065 s
(6 h 41 min; views 1,008 s of it), besides the first ECO start of about 17
minutes that was stopped, against the 5 hours that one uninterrupted
``make signoff`` must fit in.

5. Own checks
=============

``make signoff`` then started its own checks, and the ``own-checks`` target
found the ECO stage's key changed: commit 4a57e7a had edited a comment in
``flow/eco_incremental.tcl`` while the run went on, and the key hashes that
file. It began to run the ECO again and was stopped at once; the stage
removes ``5_route.odb`` when it starts, which was lost, while the final
database, GDS and views were kept. The own checks were then run by make on
the same files, with the flow stamps marked as up to date (``make -o``):

.. code-block:: text

   cells            97333
   flops            11729
   gated_flops_pct  99.48   (at least 90.0)
   slvt_cells_pct   7.53   (at most 35.0)
   PASS cell_mix
   XCHECK PASS

The power ratios (``make power-ratios``, partial and idle runs of the
sign-off power check on the final database) and the scan shift followed:

.. code-block:: text

   PASS workload:cell_power: 61.260 mW total, 45.547 mW macros, 15.714 mW standard cells
   PASS partial:cell_power: 46.559 mW total, 40.203 mW macros, 6.356 mW standard cells
   PASS idle:cell_power: 38.055 mW total, 37.289 mW macros, 0.766 mW standard cells
   PASS ratio:idle: 4.9% of full-load standard-cell power (limit 15%)
   PASS ratio:partial: 40.5% of full-load standard-cell power (limit 45%)
   POWER REPORT WRITTEN: build/checks/power_report.rst
   SCAN SHIFT PASS: 16 chains, 11729 of 11729 scan flops shifted

6. Not done
===========

The gate-level latency run (``make latency-gate``) was not run on this
layout's netlist. The views stage's own OpenSTA reading of the shift-mode SDC
at FF gives hold -2.1 ps on three paths from input ports (``fill_tvalid`` to
``u_fill_intake.seen``, and two in ``u_rpn_intake``), where sign-off's
``slack`` reads +6.4 ps in shift mode; a session on the final database with
the views' SPEF and ``constraints/shift.sdc`` read the same -2.1 ps, and the
cause of the difference was not found.
