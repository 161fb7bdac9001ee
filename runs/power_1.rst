.. ----------------------------------------------------------------------------
.. power_1.rst    clock and unit power of signoff-3, by branch
.. ----------------------------------------------------------------------------

=====================================================
power-1: where partial-load power goes in signoff-3
=====================================================

Release 1.0 misses the partial-load limit: 7.503 mW of standard-cell power at
partial load against 16.143 mW at full load, 46.5% against 45% (signoff-3).
This record splits both figures by place in the clock network, by unit and by
clock gate, before any change of the clock structure.

The clock networks of the signoff-3 database (``build/erigeron_roi/final.odb``,
sha256 5a6c85ac0baf) were walked from ``clk`` and ``ring_clk`` through
buffers, chains and clock gates by ``scripts/clock_tree_map.tcl``. Each
instance got the gate above it and the unit gate above it (the first gate
below the root gate ``u_frame_ctrl.u_gate_root``). The map was joined by
``scripts/clock_power_tables.py`` with the instance tables and pin activity of
signoff-3's three power runs (full load ``test=workload``, partial load
``test=partial``, idle ``test=idle``, TT, extracted parasitics). ``make
power-tables`` regenerates the tables from a sign-off run.

1. Power by place in the clock network
======================================

In release 1.0 every unit gate hangs directly on ``core_clk``, the root gate's
output, so the tree between the root gate and the unit gates carries 238 gate
clock pins, 284 ungated registers and the twelve macro clock pins all over the
die. The table gives each group's power by where its cells sit.

.. table:: Standard-cell power by group and place in the clock network

   =======================  ==========================  =========  =======  ==========  =======  ==============
   group                    place in the clock network  instances  full mW  partial mW  idle mW  partial/full %
   =======================  ==========================  =========  =======  ==========  =======  ==============
   balancing chains                  below a unit gate        121    0.041       0.016    0.002            38.4
   balancing chains           below the root gate only        242    0.513       0.494    0.000            96.4
   balancing chains                    on clk, no gate        108    0.192       0.192    0.192           100.0
   balancing chains               on ring_clk, no gate         12    0.006       0.006    0.006           100.0
   clock buffers and loads           below a unit gate       2411    2.674       0.895    0.022            33.5
   clock buffers and loads    below the root gate only        219    1.792       1.727    0.002            96.4
   clock buffers and loads             on clk, no gate          8    0.054       0.054    0.054           100.0
   clock buffers and loads        on ring_clk, no gate         16    0.031       0.031    0.031           100.0
   clock gates                below the root gate only        238    0.196       0.125    0.001            63.8
   clock gates                         on clk, no gate          9    0.007       0.007    0.004           101.9
   clock gates                    on ring_clk, no gate         39    0.003       0.003    0.003           100.0
   flops                             below a unit gate      11381    3.959       1.374    0.035            34.7
   flops                      below the root gate only        284    0.361       0.343    0.001            94.9
   flops                               on clk, no gate         38    0.049       0.049    0.048           100.4
   flops                          on ring_clk, no gate         20    0.005       0.005    0.005           100.0
   hold buffers                 not on a clock network       5572    0.313       0.211    0.008            67.4
   logic                        not on a clock network      75204    5.947       1.972    0.168            33.2
   tap, fill and decap          not on a clock network     128696    0.000       0.000    0.000               -
   standard cells                                          224618   16.143       7.503    0.582            46.5
   =======================  ==========================  =========  =======  ==========  =======  ==============

At partial load the root gate is open 96.3% of the cycles, so everything
above the unit gates runs as at full load. Those rows add up to 3.04 of the
7.50 mW at partial load (3.21 mW at full load):

- 1.73 mW in the 219 tree buffers and dummy loads between the root gate and
  the unit gates;
- 0.49 mW in the 242 chain buffers that balance the 284 ungated registers on
  ``core_clk``, and 0.20 mW in the 120 chain buffers on ``clk`` and
  ``ring_clk``, which also run when the block is idle (0.20 of the 0.58 mW
  idle figure);
- 0.40 mW in the ungated registers themselves and 0.14 mW in the gates' own
  clock pins.

Below the unit gates the clock runs at 33.5% of its full-load power, close
to the logic (33.2%) and the flops (34.7%). Had the part above the unit gates
scaled as they do, the ratio would have been about 35%.

2. Power by unit
================

The next table gives each unit's logic, flops and clock below its own gates,
in mW, for the units above 0.04 mW at partial load. The first row is the
clock above the unit gates.

.. table:: Standard-cell power by unit, mW (clock: buffers, chains and gates below the unit's gates)

   ======================  ==========  =============  ==========  =============  ==========  =============  ==========  =============  ==============
   unit                    logic full  logic partial  flops full  flops partial  clock full  clock partial  total full  total partial  partial/full %
   ======================  ==========  =============  ==========  =============  ==========  =============  ==========  =============  ==============
   (above the unit gates)       0.000          0.000       0.000          0.000       2.794          2.639       2.794          2.639            94.5
   (top)                        6.260          2.182       0.002          0.002       0.000          0.000       6.262          2.185            34.9
   u_lerp_slot_1                0.000          0.000       0.979          0.280       0.592          0.165       1.571          0.445            28.3
   u_lerp_slot_0                0.000          0.000       0.968          0.277       0.580          0.162       1.548          0.438            28.3
   u_fill_intake                0.000          0.000       0.216          0.226       0.086          0.089       0.303          0.315           104.0
   u_crossbar                   0.000          0.000       0.618          0.175       0.413          0.115       1.031          0.291            28.2
   u_bank_arbiter               0.000          0.000       0.312          0.096       0.260          0.072       0.572          0.168            29.4
   u_proposal_seq               0.000          0.000       0.150          0.133       0.043          0.027       0.193          0.160            82.9
   u_sample_gen                 0.000          0.000       0.214          0.080       0.132          0.037       0.345          0.118            34.1
   u_rpn_intake                 0.000          0.000       0.058          0.063       0.032          0.035       0.090          0.098           109.2
   u_nms                        0.000          0.000       0.083          0.067       0.016          0.004       0.099          0.071            71.8
   u_bank_regs_5                0.000          0.000       0.064          0.027       0.068          0.024       0.132          0.051            38.7
   u_bank_regs_6                0.000          0.000       0.066          0.028       0.057          0.020       0.123          0.048            39.2
   u_bank_regs_2                0.000          0.000       0.059          0.026       0.059          0.022       0.118          0.047            40.0
   u_bank_regs_1                0.000          0.000       0.059          0.026       0.058          0.021       0.117          0.047            39.9
   u_bank_regs_0                0.000          0.000       0.057          0.024       0.060          0.021       0.116          0.045            38.8
   u_bank_regs_4                0.000          0.000       0.062          0.026       0.053          0.019       0.115          0.044            38.5
   u_bank_regs_3                0.000          0.000       0.057          0.024       0.059          0.020       0.116          0.044            37.7
   u_bank_regs_7                0.000          0.000       0.059          0.024       0.056          0.019       0.115          0.043            37.2
   u_pool_out                   0.000          0.000       0.085          0.035       0.024          0.007       0.108          0.043            39.5
   u_bin_accum                  0.000          0.000       0.090          0.027       0.053          0.015       0.142          0.041            29.0
   ======================  ==========  =============  ==========  =============  ==========  =============  ==========  =============  ==============

The sampling datapath (two lerp slots, the crossbar, the bank arbiter and the
sample generator) and the eight bank register sets draw most of the gated
power and scale with the work. The input side (fill and RPN intake) runs at
full rate in both runs, since the workloads stream the same inputs.

3. Clock gates and their enables
================================

Each gate's enable duty is the share of time that its ``ENA`` pin is high in
the gate-level simulation of the run; the gated clock's rate is in MHz, Q is
the mean toggle rate of its registers' outputs in million transitions per
second, and power is in mW. The twelve gates with the most partial-load power
below them are:

.. table:: The 12 clock gates with the most partial-load power below them

   ======================================  =====  =======  ===========  ==============  ========  ===========  ======  =========  ==========  =============  ==========  =============
   gate                                    flops  buffers  duty full %  duty partial %  MHz full  MHz partial  Q full  Q partial  clock full  clock partial  flops full  flops partial
   ======================================  =====  =======  ===========  ==============  ========  ===========  ======  =========  ==========  =============  ==========  =============
   u_frame_ctrl.u_gate_root                  284      461        100.0            96.3      1000          963    19.1        9.9       2.503          2.348       0.361          0.343
   u_rpn_intake.u_gate_beat                   90       18         29.8            33.0       298          330    48.6       53.8       0.033          0.036       0.045          0.050
   u_fill_intake.g_entry[2].u_gate_entry     135       33         13.2            14.7       132          147    63.1       69.9       0.026          0.028       0.048          0.053
   u_fill_intake.g_entry[0].u_gate_entry     135       33         13.2            14.7       132          147    63.1       69.9       0.025          0.028       0.048          0.053
   u_fill_intake.g_entry[1].u_gate_entry     135       33         13.2            14.7       132          147    63.1       69.9       0.025          0.028       0.047          0.052
   u_bank_arbiter.u_gate_pair                191       33         45.8            12.7       458          127    75.2       20.4       0.109          0.031       0.138          0.039
   u_proposal_seq.u_gate_band                 31        8         85.6            52.1       856          521     0.6        0.3       0.042          0.026       0.032          0.020
   u_sample_gen.u_gate_pair                  110       16         45.8            12.7       458          127    74.5       19.8       0.055          0.016       0.082          0.023
   u_sample_gen.u_gate_locate                 80       16         45.8            12.7       458          127    70.0       19.4       0.047          0.014       0.056          0.016
   u_bin_accum.u_gate_partial                 88       17         22.9             6.3       229           63   105.1       29.5       0.030          0.009       0.051          0.015
   u_bank_regs_5.u_gate_read_data             64       17         28.9             8.6       289           86    57.1       15.9       0.039          0.012       0.036          0.011
   u_lerp_slot_1.g_lane[5].u_gate_product     56        8         45.8            12.7       458          127   158.7       43.0       0.030          0.009       0.051          0.014
   ======================================  =====  =======  ===========  ==============  ========  ===========  ======  =========  ==========  =============  ==========  =============

By unit, weighted by the full-load power below each gate, the enables are:

.. table:: Clock gates by unit (duty weighted by the full-load power below each gate)

   ==============  =====  =======================  ==========================  ==============  ==================  =====================
   unit            gates  clock and flops full mW  clock and flops partial mW  partial/full %  enable duty full %  enable duty partial %
   ==============  =====  =======================  ==========================  ==============  ==================  =====================
   u_frame_ctrl        3                    2.865                       2.691            94.0               100.0                   96.3
   u_lerp_slot_1      36                    1.609                       0.463            28.8                45.8                   12.7
   u_lerp_slot_0      36                    1.585                       0.456            28.7                45.8                   12.7
   u_crossbar         18                    1.049                       0.299            28.5                45.8                   12.7
   u_fill_intake       5                    0.244                       0.257           105.4                15.7                   15.3
   u_bank_arbiter      7                    0.571                       0.163            28.6                45.8                   12.7
   u_sample_gen        6                    0.316                       0.092            29.1                39.1                   10.8
   u_rpn_intake        1                    0.077                       0.086           111.1                29.8                   33.0
   u_proposal_seq     66                    0.106                       0.075            71.1                60.1                   36.6
   u_bank_regs_5       4                    0.137                       0.054            39.4                29.2                   10.1
   u_bank_regs_6       4                    0.128                       0.051            40.2                29.1                   10.0
   u_bank_regs_2       4                    0.122                       0.050            40.7                29.3                   10.3
   u_bank_regs_1       4                    0.121                       0.049            40.7                30.0                   10.6
   u_bank_regs_0       4                    0.120                       0.048            39.6                29.3                   10.0
   u_bank_regs_4       4                    0.120                       0.047            39.4                28.8                    9.7
   u_bank_regs_3       4                    0.120                       0.046            38.5                28.3                    9.3
   u_bank_regs_7       4                    0.120                       0.046            38.2                27.9                    9.0
   u_bin_accum         2                    0.141                       0.041            28.8                23.1                    6.4
   ==============  =====  =======================  ==========================  ==============  ==================  =====================

The datapath gates share one duty (45.8% at full load, 12.7% at partial
load): they follow the sample pipeline and close when it is idle. One gate is
open for whole frames while its registers hardly change:
``u_proposal_seq.u_gate_band``, enabled by the sequencer's pool state (85.6%
and 52.1% of the cycles), whose 31 registers change about once in 2,000 gated
cycles. It draws 0.046 mW at partial load.

4. Enable slack
===============

A unit gate on the root of a unit's subtree receives its clock earlier than
the unit's own gates, so an enable that it takes over from them has less
time. ``scripts/gate_enable_slack.tcl`` read each gate's enable slack and
clock arrival from sign-off's slow-corner timing of signoff-3. The lowest
enable slack in each unit is:

.. table:: Lowest enable setup slack of each unit's clock gates, SS, ps

   ==============  =====  ============  ==================
   unit            gates  enable slack  mean clock arrival
   ==============  =====  ============  ==================
   u_topk_sorter       8         29.7               395.1
   u_pool_out          9         33.5               398.4
   u_sample_gen        6         61.9               383.8
   u_bank_regs_2       4        101.4               378.5
   u_nms              10        106.9               383.6
   u_fill_intake       5        117.5               360.9
   u_box_decode        5        243.7               383.5
   u_proposal_seq     66        257.9               382.0
   u_bin_accum         2        260.4               392.6
   u_bank_arbiter      7        279.0               379.2
   u_lerp_slot_0      36        459.0               381.1
   u_crossbar         18        496.4               377.9
   u_lerp_slot_1      36        547.2               394.9
   ==============  =====  ============  ==================

5. What the new clock structure takes from this
===============================================

- The tree above the unit gates must carry few pins: one unit gate for each
  unit, at the root of the unit's subtree, with the unit's gates, the macro
  clock gates and as many of its ungated registers as its enable covers below
  it. Gates whose enables have under 150 ps of slack stay on ``core_clk``.
- Balancing chains go only below a unit gate. A register whose clock runs
  with the root gate gets a chain only where its own setup or a port-skew
  group needs one, since paths out of an early register gain time and hold
  repair covers the paths it reaches early.
- Removing only the chains' partial-load power would give
  (7.503 - 0.708) / (16.143 - 0.752) = 44.1%, too close to the limit, so the
  tree above the gates has to shrink as well.

Not measured here: the macros' own clock power, which the ratio leaves out,
and the scan shift mode.
