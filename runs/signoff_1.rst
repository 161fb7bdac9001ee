.. ----------------------------------------------------------------------------
.. signoff_1.rst    whole sign-off run on the routed database of route-1
.. ----------------------------------------------------------------------------

===========================================================
signoff-1: whole sign-off run on route-1, before the ECO
===========================================================

What was run
============

The routed and filled database of route-1 (RTL of 5471e3c) went through the
flow's final stage (``do-finish do-gds``: metal fill, final report, GDS
merge) in a scratch folder, without the ECO stage. ``signoff run`` then ran
every check on it, with 6 cores, through a scratch copy of
``signoff/erigeron_roi.toml`` that differs only in ``[files]`` (the
synthesized netlist of place-4, and that database and GDS). It took 52
minutes. The committed flow puts the ECO stage between routing and the final
stage; its first run on route-1 was killed by the kernel's out-of-memory
killer at 31 GB, 20% into its detailed route, because it ran beside this
sign-off run. So this run is of the database before the ECO.

Verdict
=======

Every check passed on this database except ``slack``, ``clocks`` and
``record``. The other checks that the tool reported as FAIL failed only on
their rows in ``signoff/pending``, written before any routed database
existed, under which nothing failed; those rows are now removed.

.. code-block:: text

   OPEN  slack        30 of 36 items passed
         fail hold/func/SS: -0.011617 ns, rpn_tlast to u_rpn_intake.resync_q$_SDFFE_PP1P_/D; 16 of 24466 endpoints miss
         fail hold/func/TT: -0.011561 ns, fill_tvalid to u_fill_intake.write_pointer[0]$_SDFFE_PP0P_/D; 122 of 24466 endpoints miss
         fail hold/func/FF: -0.010931 ns, u_topk_sorter...below_key[2]$_DFFE_PP_/QN to u_cfg_regs.configuration[287]$_SDFF_PP0_/SI; 181 of 24466 endpoints miss
         (shift mode: the same three)
   OPEN  clocks       14 of 16 items passed
         fail port_skew/func/SS/clk: 0.072075 ns (at most 0.05), u_rpn_intake.rpn_tready$_SDFF_PP0_/CLK at 0.5294, mean 0.4573; 6 of 596 port registers over
         fail port_skew/func/TT/clk: 0.051818 ns (at most 0.05), u_fill_intake.write_pointer[0]$_SDFFE_PP0P_/CLK at 0.3874, mean 0.3356; 2 of 596 port registers over
   OPEN  record       runs/signoff.csv has no row for erigeron_roi
   N/A   rebuilt, frozen, levels, faults (nothing of the kind is listed)

Figures
=======

.. table:: signoff-1 figures (report.json)

   ==================================  ===============================================
   Figure                              Value
   ==================================  ===============================================
   Setup slack, func, SS / TT / FF     +1.6 / +159.1 / +224.7 ps
   Hold slack, func, SS / TT / FF      -11.6 / -11.6 / -10.9 ps
   Clock latency, clk, SS              457 ps mean at the registers
   Clock skew / port skew, SS          104 ps / 72 ps
   Clock slew                          47.4 ps (limit 60 at TT)
   Power, workload run                 86.23 mW: 69.67 mW macros, 16.57 mW standard cells
                                       (clock 5.86, sequential 4.38, combinational 6.33, leakage 1.47)
   IR drop                             2.88% (20.2 mV) on VDD, limit 3%; VSS 16.4 mV
   DRC                                 0 judged markers (65,108 in rules that stock blocks break)
   Router violations                   0
   Placed cells / cell area            97,226 / 13,183 um2, utilization 57.3%
   Wire length / vias                  466,515 um / 916,157
   Coverage, mutants                   99.0% lines, 98.3% branches; 93.3% and 90.0% of mutants
   bin_rate_product                    16 (goal at most 16)
   ==================================  ===============================================

Diagnosis
=========

Hold. The flow repaired hold at global route with a 5 ps margin at the slow
and fast corners, on global-route parasitics. With extracted parasitics, 181
ends at FF miss by up to 10.9 ps: the scan inputs of ``u_cfg_regs`` and the
refill entries, and at SS and TT some input ports (``rpn_tlast``,
``fill_tvalid``) whose minimum input delay of 0 meets a register clock that
arrives 0.34 to 0.46 ns late. The ECO stage of the committed flow reads the
extracted parasitics and repairs exactly these ends (its first pass found 128
ends at -10.9 ps and added or resized 296 cells before it was killed); it did
not finish in this session.

Port skew. ``flow/clock_post.tcl`` balances each unit gate and each free
register to the median register arrival with chains of BUFx4 cells, measured
with the clock wires at the M5 resistance before routing. The routed clock is
faster than that estimate (mean 457 ps at SS against the 531 ps target), but
the chains' cell delays stay, so the free registers that they delay now
arrive late. Six of them are port registers (``rpn_tready``, the refill
write pointer), up to 72 ps after the mean against the 50 ps that sign-off
allows. The fix is to balance with the clock wires' parasitics from global
route (or to trim the chains of late port registers in the ECO stage, on the
extracted parasitics); neither was run.

IR drop. The worst drop is at the supply pins of the two register files,
where each macro's power enters (``doc/ir_map.png``, drawn by
``scripts/ir_map.py`` from the check's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``); the standard-cell area stays under about 8 mV.

Power. The macros' figure is the kit's Liberty power of the fake SRAM models
plus the estimates in ``[power.macro_mw]``, so the total is an estimate; the
standard-cell part is what the power-ratio targets judge.

Power ratios
============

``signoff run --only power -D power_run=partial`` and ``-D power_run=idle``
ran on the same database and scratch configuration (2 cores each), and
``scripts/power_ratios.py`` compared them with the whole run's workload
figures:

.. code-block:: text

   PASS workload:cell_power: 86.232 mW total, 69.665 mW macros, 16.567 mW standard cells
   PASS partial:cell_power: 76.322 mW total, 68.434 mW macros, 7.888 mW standard cells
   PASS idle:cell_power: 38.027 mW total, 37.289 mW macros, 0.738 mW standard cells
   PASS ratio:idle: 4.5% of full-load standard-cell power (limit 15%)
   FAIL ratio:partial: 47.6% of full-load standard-cell power (limit 45%)

The script had to learn that a power check whose only failing item is its
``pending/*`` row (a row naming a check under which nothing fails) still
measured power; both bad cases still fail it. Grouped by instance from each
run's ``power/instances.tsv`` (mW):

.. code-block:: text

   group                             workload   partial      idle
   logic                                5.983     1.979     0.167
   clock tree buffers (clk*)            4.425     2.579     0.104
   flops                                4.376     1.772     0.090
   balancing chains (clkdelay*)         1.224     1.193     0.359
   hold buffers                         0.347     0.227     0.010
   clock gates (ICG)                    0.212     0.138     0.008

Logic and flops scale with the load (33% and 40%), but the clock does not:
the BUFx4 chains that ``flow/clock_post.tcl`` puts ahead of the unit gates
toggle in every cycle at partial load (97% of their full-load power) and are
15% of the partial figure, and the tree's buffers keep 58%. Without the
chains' partial-load power the ratio would be about 44%. The fix that follows
is in the clock structure, not the RTL: delay behind the gates rather than
ahead of them, or balancing that needs shorter chains once the estimate of
the clock wires matches the routed ones (see the port skew above). It needs
a new clock tree and so a new route, which did not fit in this session.

Worst slack by unit
===================

``make flow-worst-by-unit`` (``scripts/worst_by_unit.tcl``) on the same
database, with the flow's SDC (scan enable free, as the flow times it) and
the sign-off run's extracted SS parasitics read for both corners (one set of
RC rules serves both), over every register data pin and macro input, worst
first by setup:

.. code-block:: text

   unit                           setup_ps    hold_ps    ends setup<0  hold<0
   u_nms                               1.6        5.3    1896       0       0
   u_proposal_seq                      7.5        1.0    2618       0       0
   u_lerp_slot_0                      18.3        3.7    2056       0       0
   u_lerp_slot_1                      20.6        0.5    2048       0       0
   u_topk_sorter                      21.8        3.8    2564       0       0
   u_sample_gen                       22.0        4.3    1412       0       0
   u_bin_accum                        23.8        3.4     310       0       0
   u_box_decode                       25.6        2.7    1107       0       0
   u_pool_out                         31.9        3.4    1212       0       0
   u_fill_intake                      86.5      -10.4     972       0      81
   u_rpn_intake                      137.2       -5.0     202       0       7
   u_kept_store                      140.6       28.1     155       0       0
   u_bank_regs_2                     209.0        6.7     278       0       0
   u_bank_regs_3                     232.2        6.0     278       0       0
   u_reorder_0                       243.3        6.8     204       0       0
   (top)                             244.2       17.5       4       0       0
   u_bank_regs_7                     255.2        3.2     278       0       0
   u_cfg_regs                        259.8      -10.9    2290       0      24
   u_bank_regs_1                     274.2        2.7     278       0       0
   u_bank_regs_0                     277.5        6.0     278       0       0
   u_frame_ctrl                      278.0       -8.8      58       0      15
   u_bank_arbiter                    304.5        5.1     806       0       0
   u_bank_regs_4                     307.6        5.6     278       0       0
   u_bank_regs_6                     314.9        7.1     278       0       0
   u_bank_regs_5                     334.6        0.7     278       0       0
   u_crossbar                        357.1        2.5    1364       0       0
   u_box_store                       482.6        7.7     141       0       0
   u_bank_0                          618.2        9.8     149       0       0
   u_bank_5                          620.1        6.6     149       0       0
   u_bank_1                          633.2        8.2     149       0       0
   u_bank_3                          633.8        8.0     149       0       0
   u_bank_2                          641.5       12.7     149       0       0
   u_bank_4                          663.6       19.1     149       0       0
   u_bank_7                          672.6       10.0     149       0       0
   u_bank_6                          679.3       14.1     149       0       0
   u_reset_sync_core                 798.1       -1.5       4       0       1
   u_reset_sync_ring                 928.4       18.8       4       0       0
   u_cfg_ring                       1888.9        7.0      88       0       0
   TOTAL 24931 timing-check pins in 38 units; worst setup 1.6 ps, worst hold -10.9 ps

The hold misses lie in the refill intake (81 ends), the configuration
registers' scan inputs (24), the frame control (15), the RPN intake (7) and
one reset synchronizer input: 128 ends, the count that the ECO stage found.
Setup is tightest in the NMS and the proposal sequencer.

Scan shift
==========

``scripts/scan_shift.sh`` traced and simulated every chain of the same
routed database (Icarus, about 13 minutes):

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 11723 of 11723 scan flops shifted
