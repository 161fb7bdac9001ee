.. ----------------------------------------------------------------------------
.. cts_8.rst    trial tree with chain heads at the mean and new margins
.. ----------------------------------------------------------------------------

=================================================================
cts-8 and grt-8: chain heads at the mean, margins from extraction
=================================================================

cts-8 is a trial build, from synthesis on in a fresh build folder, of the RTL
of commit 283066f (the RTL of signoff-4) with the flow of commit 433af6c:

- The port-skew measure (``flow/port_skew.tcl``) counts the registers on the
  scan ports' paths, as sign-off does.
- Each scan chain starts on its single flop nearest its clock's mean arrival,
  and the walk goes on latest clock first behind it (design review, C4).
- The repairs before routing keep 12 ps of hold margin (5 before), 10 ps of
  setup margin (0) and 20% of slew and capacitance margin, from signoff-4's
  extraction (hold -5.1 ps where +5 had been left, setup -17.4 ps where +0.06
  had been left, data slew up to 447 ps).

It was built to judge those changes at the clock and global-route stages
while the layout of the repaired RTL (signoff-5) started, and was not routed
to the end.

1. Clock stage
==============

.. code-block:: text

   clock: clk before balancing, global-route parasitics, 10918 registers, mean 522.9 ps, min 127.5, max 635.2
   scan: 16 chains walked leaf by leaf, latest first, hops between clock leaves 7778 before, 2149 after, 0 buffers swept
   scan: chain 0 head 0.1 ps from its clock's mean            (chains 1 to 13: 0.0 to 0.3 ps)
   scan: chain 14 head 1.7 ps from its clock's mean
   scan: chain 15 head 16.2 ps from its clock's mean          (ring_clk)
   clock: clk balanced, global-route parasitics, 10918 registers, mean 554.3 ps, min 485.5, max 627.4
   [INFO RSZ-0094] Found 280 endpoints with setup violations.
       final | ... |   10.123 |        0.0 |        0.0 |      0 | ...
   [INFO RSZ-0046] Found 3640 endpoints with hold violations.

Setup repair reached its 10 ps margin. Hold repair met 3,640 ends (cts-7:
2,236 at 5 ps) and took most of the stage's 5,584 s (cts-7: 3,482 s). For
most of its 4,900 iterations the worst end was
``u_proposal_seq.g_entry[18].bottom[8]/SI``, the second flop of chain 10:
the head, on the mean, launches into the latest leaf of the chain, 73 ps
later, which is the one hop per chain that the new head order costs. Read
again on the global route of the stage's database, hold was -19.8 ps on 10
ends at FF, setup +3.8 ps, and 160 pins missed max slew. The repair itself
ended with its worst end at -28.6 ps (RSZ-0064), its area up 2.9%.

2. Global route
===============

The stage took 1,566 s with no overflow (grt-7: 571 s). ``repair_design``
found 48 slew and 31 capacitance misses and inserted 196 buffers in 48 nets.
Timing repair met 14 setup ends and 241 hold ends and ended at +10.0 ps setup
and +9.8 ps hold.

.. code-block:: text

   port skew: global route clk, mean 557.5 ps over 10918 registers, 599 port registers, worst 25.4 ps (u_lerp_slot_1.g_lane[1].fraction_y_horizontal[7]$_DFF_P_), 0 over 50 ps
   port skew: global route ring_clk, mean 216.4 ps over 802 registers, 155 port registers, worst 31.3 ps (u_cfg_ring.ring_out_valid$_SDFF_PP0_), 0 over 50 ps

The measure now counts 599 port registers on ``clk`` (582 before), and reads
25.4 ps. Read in a session of its own on the stage's database, the global
route gave +9.3 ps setup, +8.7 ps hold and no slew miss.

3. Clock slew
=============

On the same global route, 9 register clock pins exceed 60 ps at SS, all of
them read-data registers of ``u_bank_regs_0`` (64.9 to 67.8 ps), the pins
that failed at TT in signoff-4 (69.1 ps). Their leaf net
``clknet_3_2_0_u_bank_regs_0.clk_read_data`` has its BUFx8 at (159, 23) um
and the registers at (119 to 122, 41 to 54) um in the west bank channel, and
carries 11.9 fF of wire. The clock pins of 92 clock gates also exceed 60 ps at
SS, the worst 154 ps at the lane gates of ``u_lerp_slot_0`` on one BUFx8 net
about 60 um across. Sign-off did not name gate pins in signoff-4, whose tree
had the same structure, so whether its clock slew check reads them was not
found.

``flow/clock_leaves.tcl`` (commit 80157a0) puts a BUFx4 at the centre of each
group of registers more than 25 um from their leaf driver. Applied to this
clock database alone, it placed 75 buffers on 65 nets, and the register clock
pins over 60 ps at SS went from 12 (worst 69.1 ps) to none (worst 47.6 ps);
``read_data[61]`` arrived 31 ps later. It runs before balancing in the clock
stage from that commit on, which no full clock stage has run yet.

4. cts-9: the leaf buffers in a full clock stage
================================================

cts-9 ran the clock and global-route stages again on cts-8's placement, with
the flow of commit 80157a0 (leaf buffers before balancing). The clock stage
put 89 leaf buffers on 75 nets and took 4,948 s. Its repairs reached +10.3 ps
setup at the clock stage and +10.3 ps setup and +12.0 ps hold at global route
(1,407 s, no overflow), with port skew 22.8 ps on ``clk`` over 605 port
registers and 31.5 ps on ``ring_clk``. Read again on its global route, no
register clock pin exceeds 60 ps at SS (worst 47.1 ps, at
``u_sample_gen.pair_address``); 92 clock-gate pins still do.

5. Not done
===========

The trial's detailed route and ECO are not part of this record, and no power
estimate was made.
