.. ----------------------------------------------------------------------------
.. signoff_8.rst    layout of release 1.2's repaired RTL, commit efcd400
.. ----------------------------------------------------------------------------

=====================================================
signoff-8: the layout of the repaired RTL (efcd400)
=====================================================

What was run
============

signoff-8 builds the layout of the RTL of repair 2 (record ``repair_2.rst``)
with ``make signoff`` in a clean clone of commit efcd400, with an empty HOME
and a build folder of its own, on the machine of 15 cores and 47 GB of
signoff-7. The RTL, constraints and flow files of efcd400 equal those of the
later commits on ``main`` that carry the tests and documents. The detailed
route and the ECO run on 14 threads (12 in signoff-7). The run started at
03:14 and was stopped in its detailed route at 09:00; it was started again
at 09:19 on the next day of work, routed clean, and stopped in its ECO
stage (sections 2 and 3).

1. Stages up to the global route
================================

.. table:: Stage times (stamps of the build) and figures

   ============  ========  =======  ==============================================================
   Stage         Time (s)  Peak     Figures
   ============  ========  =======  ==============================================================
   synthesis          401  0.5 GB   87,997 cells, 11,732 flops (synthesis report; signoff-7
                                    87,146 and 11,729)
   floorplan           73  1.0 GB
   grid                28  0.7 GB
   placement          747  1.8 GB   design area 18,370 um2, 54% utilization
   clock tree       6,595  3.0 GB   96 leaf buffers on 82 nets; setup repair of 428 ends to
                                    -1.9 ps on 2 ends (578 buffers, 896 resized); hold repair of
                                    3,961 ends left -55.2 ps on one scan input (RSZ-0064)
   global route     1,998  3.0 GB   no overflow (M2 48.8% used); setup repair of 119 ends to
                                    +0.4 ps; hold +12.0 ps (634 hold buffers); port skew
                                    29.0 ps (clk, 623 port registers), 32.9 ps (ring_clk)
   ============  ========  =======  ==============================================================

.. code-block:: text

   clock: 96 leaf buffers on 82 clock nets with registers over 25.0 um from their driver
   clock: clk before balancing, global-route parasitics, 10929 registers, mean 509.2 ps, min 120.2, max 684.7
   scan: 16 chains walked leaf by leaf, latest first, hops between clock leaves 8843 before, 1956 after, 0 buffers swept
   clock: clk balanced, global-route parasitics, 10929 registers, mean 549.3 ps, min 473.8, max 689.9
   clock: ring_clk balanced, global-route parasitics, 803 registers, mean 212.4 ps, min 137.4, max 241.0
   port skew: global route clk, mean 570.9 ps over 10929 registers, 623 port registers, worst 29.0 ps (u_fill_intake.g_entry[1].beat[37]$_DFF_P_), 0 over 50 ps
   port skew: global route ring_clk, mean 207.7 ps over 803 registers, 154 port registers, worst 32.9 ps (u_cfg_ring.addressed$_SDFFE_PP0P_), 0 over 50 ps

Every chain head and last flop sits within 3.8 ps of its clock's mean, but
chain 15 (head 13.8 ps, last flop 11.6 ps).

The clock stage took 1,938 s longer than in signoff-7. Its hold repair
(5,680 s of the stage's 6,493 s in ``clock_post.tcl``) began with 3,961
violating ends and -48.5 ns of total slack (signoff-7: 3,167 and -43.8 ns),
and the first hours of the run shared the machine with the bench, coverage
and mutant runs of repair 2 and with a local CI run. The resynthesized
netlist differs throughout from signoff-7's (ABC maps the whole flat design
again), so setup is 12 ps tighter at the clock stage and 11 ps tighter at
global route than in signoff-7, for the same constraints.

Where the clock stage's time goes
---------------------------------

A count of the hold buffers in signoff-7's clock-stage database
(``4_cts.odb``, instances named ``hold*``), following each chain of them to
the first other cell, gives 7,885 hold buffers in 4,339 chains. By the pin of
that cell:

.. table:: Hold buffers of signoff-7's clock stage by the pin they feed

   =====================================================  ======  =======
   Pin fed                                                Chains  Buffers
   =====================================================  ======  =======
   ``A`` of a cell, mostly ``INVx1`` ahead of a flop      1,771   3,638
   SRAM write data ``wd_in``                              509     1,478
   Scan input ``SI``                                      935     1,478
   Flop data input ``D``                                  942     1,034
   SRAM address ``addr_in``                               64      119
   Other                                                  118     138
   =====================================================  ======  =======

Followed on through plain buffers, 1,524 of the ``A`` pins are ``INVx1``
inputs. The repair inserts about one buffer an iteration, at about a second
each. The 509 write-data pins of the eight banks take about three buffers
each, for the hold time that the SRAM's Liberty view gives every input, so
fixed delay chains on the macro inputs, inserted in one batch ahead of the
repair, would take over a sixth of its buffers. This is not tried yet.

2. Detailed route and later stages
==================================

The detailed route started at 06:02 on 14 threads. Its pin access took
6 min 12 s, and its first iterations ran at about signoff-7's pace on 12
threads, so the two extra threads gained nothing here.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25358.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   EOL                  0   1091      0    107      0    158      0     14      0      6      0
   Metal Spacing       85    525      0   1155      0    554      0    125      0     21      0
   Recheck             31   5410      0   3250      0    711      0    135      0     17      0
   Short                0   1797     54    319     15    478     25    154      7     64      0
   eolKeepOut           0   7206      0    410      0    777      0     81      0     18      0
   [INFO DRT-0267] cpu time = 09:35:19, elapsed time = 00:44:25, memory = 30035.14 (MB), peak = 33446.52 (MB)
   [INFO DRT-0199]   Number of violations = 2803.
   [INFO DRT-0267] cpu time = 14:53:08, elapsed time = 01:09:12, memory = 33344.59 (MB), peak = 37601.42 (MB)

.. table:: Detailed route iterations against signoff-7

   ===========  ===================  ===================
   Iteration    signoff-8            signoff-7
   ===========  ===================  ===================
   0            25,358 in 44 min     22,135 in 43 min
   1            2,803 in 69 min      2,179 in 64 min
   2            1,570 in 36 min      1,275 in 39 min
   ===========  ===================  ===================

The session that started the run had to end its work at 09:00, and every run
ends with it, so the route was stopped in its third iteration and left no
database. ``make signoff`` was started again in the same clone at 09:19 on
the next day of work (commit 4015767, documents only); it began at the
detailed route, whose inputs were unchanged, and repeated the same markers.
The route stage took 11,050 s (peak 35 GB) and ended clean, with no antenna
violation:

.. code-block:: text

   iteration        0      1      2   3  4  5  6
   markers     25,358  2,803  1,570  26  3  3  0      (signoff-7: 22,135 / 2,179 / 1,275 / 14 / 1 / 1 / 0)
   Total wire length = 582686 um.
   Total number of vias = 970663.
   [INFO ANT-0002] Found 0 net violations.

The wire is 19% longer than signoff-7's (488,481 um); the global route
already read 738,348 um against 639,119.

3. ECO
======

The ECO stage extracted the routed design and read:

.. code-block:: text

   eco: routed, extracted clk, 10929 registers, mean 575.3 ps, min 486.5, max 787.1
   eco: routed, extracted ring_clk, 803 registers, mean 210.2 ps, min 134.7, max 241.9
   port skew: routed, extracted clk, ... 623 port registers, worst 47.4 ps (u_fill_intake.g_entry[2].beat[37]$_DFF_P_), 0 over 50 ps
   port skew: routed, extracted ring_clk, ... 154 port registers, worst 34.1 ps (u_cfg_regs.working_enable$_SDFFE_PP0P_), 0 over 50 ps
   eco: 62 max slew violations
   eco: routed setup -69.0 ps (116 ends), hold -49.7 ps (1049 ends)

The extracted ``clk`` mean lies 26 ps after the global-route estimate
(549.3 ps) and the latest register 97 ps after it (689.9 ps); in signoff-7
the two means lay within 1%. The flow's port-skew measure, 47.4 ps, is over
the stage's bound of 45 ps, so the stage started its delay-chain trim, and
the first ``remove_buffers`` stopped it with GRT-0703, as in signoff-5. The
routed database was kept.

Cause
-----

A session of its own on the routed database with the stage's extracted
parasitics (SS) gave:

- Of the 116 failing ends, 27 start at ``u_proposal_seq.state[0]`` and
  ``state[1]``, the worst (-69.0 ps, to ``u_proposal_seq.run_floor[3]``)
  launched 154 ps later than its capture. The launch runs through the
  proposal sequencer's unit gate, whose clock pin reads 295 ps of slew and
  96.7 ps of wire delay from ``clkbuf_4_13_0_core_clk``. That buffer's net
  has no clock rule, runs 209 um (70 um on M4, 107 on M5, 32 on M6) and
  carries 55.9 fF to the unit gates of the proposal sequencer and of banks 4
  and 5 (276 to 297 ps of slew) and a leaf buffer. The clock and global-route
  stages cost clock wire at the clock rule's 0.114 fF/um (``flow/wire_rc.tcl``),
  where wire without the rule extracts at about 0.16.
- The other groups: lerp slot 0 to the bin accumulator (27 ends, -15.1 ps
  worst), the sample generator (14, -26.3 ps), the NMS overlap unit (21,
  -33.7 ps), the refill intake's bank select to bank unit-gate enables (7,
  -27.5 ps). The next slowest clock-gate pins read 176 ps (lerp slot 0's
  tag gates).
- The port register ``u_fill_intake.g_entry[2].beat[37]`` arrives early
  (528.0 ps against the mean of 575.3), so a faster proposal-sequencer
  branch lowers the mean and its skew with it.

Mend
----

Commit 395ebc2 gives the ECO stage a step ahead of its repairs: a clock net
whose sinks read over 200 ps of slew on the extracted wires gets a BUFx12 at
the centre of those sinks; the buffer's nets are routed among the kept
wires, and the database is extracted again before the port skew, slew and
slack are measured for the repairs. Its first start stopped with
``invalid command name "NULL"`` in that step, after 20 minutes. The step found the buffer by the name it gave,
which ``insert_buffer`` may change; that cause was inferred from the code and
not seen in a session. Commit f6e0775 finds the buffer at its sinks and
stops with a message where no buffer was inserted. Its start at 15:01 passed
that step and put in 14 buffers: the one intended (4 sinks of
``clkbuf_4_13_0_core_clk``'s net, at 99.5, 85.9 um), and 13 on single SRAM
clock pins (all ten macros and the two write gates' macro pins), whose slew
readings rest on the macros' models. It was stopped by hand in its route,
and commit 34f58ea leaves SRAM clock pins out. The stage was started again
at 15:11 with that commit. It put in two buffers: the intended one, and one
ahead of the single sink of ``clknet_2_3__leaf_u_cfg_regs.clk_shadow`` (at
192.8, 91.9 um). The route of their 4 nets among the kept wires stopped twice
on DRT-1231, at the scan-enable pins of ``u_sample_gen.pair_address[22]``
and ``u_pool_out.entry[151]``, whose nets were taken out and routed again as
``flow/eco_incremental.tcl`` does. The third start left 202, 87 and then 86
markers for the rest of its ten iterations, and the stage stopped at 16:29
with "the route of the clock split did not end clean (86 markers left after
ten iterations)". The split's effect on setup and port skew was not
measured, since extraction comes after that route. The rerouted scan-enable
nets, not the two buffers' nets, are the likely source of the markers; the
DRC report was not read.

4. Not done
===========

The ECO with the clock split, the final stage, the views, the sign-off run
and the own checks of this layout have not run to an end, and the run is not
carried on: its RTL lacks repair 3 (record ``repair_3.rst``), and its build
folder was lost with the machine that held it. Run signoff-9 builds the
layout of the repaired RTL from synthesis, with the clock split moved into
the ECO's repair step and routed with the other repairs (commit e06e919).

5. The views stage's shift-mode hold reading
============================================

The views stage of signoff-7 read hold -2.1 ps at FF in shift mode on three
paths from input ports, where sign-off's ``slack`` read +6.4 ps. The views
session loads all three corners, and the sign-off tool's notes name a session
with several corners as a cause of false hold readings. OpenROAD sessions at
FF alone, on signoff-7's final database with ``constraints/shift.sdc``, read:

.. table:: Shift-mode hold at FF, one corner loaded, signoff-7's final database

   ===============================================  =========================  ==========
   Parasitics and port budgets' reference register  Worst hold path            Slack
   ===============================================  =========================  ==========
   views' SPEF, the helper's choice                 ``fill_tvalid`` to         -2.13 ps
                                                    ``u_fill_intake.seen``
   sign-off's SPEF, the helper's choice             the same                   -2.13 ps
   views' SPEF, the register that sign-off chose    ``fill_tvalid`` to         +13.16 ps
                                                    ``u_fill_intake.seen``
   the same, worst over all paths                   ``ring_in_valid`` to       +4.36 ps
                                                    ``u_cfg_ring.byte_index``
   ===============================================  =========================  ==========

With one corner the reading is the same as with three, so the mix of corners
is not the cause. In the OpenROAD sessions the helper ``at_mean_arrival``
chooses ``u_cfg_regs.refresh_request`` for ``clk`` (clock mean 268.1 ps, with
the SRAM clock pins counted or not), whose early arrival is 252.3 ps behind
19 delay-chain stages. Sign-off's run at FF chose
``u_proposal_seq.g_entry[2].floor_row[1]`` (its ``effective.sdc``), and with
that register as the reference the same path reads +13.16 ps. OpenSTA
removes no reconvergence pessimism from the port paths in these sessions
(0.00 ps on the path's report), although the launching and capturing clock
paths share the clock port and the tree's root buffer. The port paths' hold
therefore depends on which of the registers near the mean the helper
chooses. Why sign-off's session chooses another register than OpenROAD's was
not traced; the ``ring_clk`` reference was not forced, and its port path
reads +4.36 ps in OpenROAD.
