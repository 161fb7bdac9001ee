.. ----------------------------------------------------------------------------
.. signoff_4.rst    first make signoff of release 1.1 from a clean checkout
.. ----------------------------------------------------------------------------

==============================================================
signoff-4: make signoff of the release 1.1 layout
==============================================================

What was run
============

``make signoff`` in a fresh clone of commit 5426545, with no build folder and
an empty HOME, under ``/usr/bin/time``, alone on the machine (15 cores,
47 GB) except for one 7-thread ECO experiment (record eco-4), which was
stopped in the first minutes of this run's detailed route. It built synthesis,
floorplan, placement, clock tree (cts-7's structure), global route and
detailed route (route-4) and stopped in the ECO stage after 3 h 15 min 54 s
(11,754 s), when the setup repair met RSZ-0074 (record ``route_4.rst``). The
ECO stage was then mended in three commits, and ``make signoff`` was started
again in the same build folder at commit 196c888. It found every stage up to
the detailed route up to date and ran the ECO (eco-5), the final stage, the
views, the whole sign-off run with ``--record``, the own checks, the power
ratios and report and the scan shift. So this is not an uninterrupted run
from a clean checkout.

.. table:: Wall time and peak memory of each step (stamps of the build)

   ==========================  ==========  ===========  ==========
   Step                        Time        Peak memory  signoff-3
   ==========================  ==========  ===========  ==========
   Synthesis                   349 s       0.5 GB       196 s
   Floorplan and grid          81 s        1.0 GB       66 s
   Placement                   562 s       1.7 GB       377 s
   Clock tree and repair       3,611 s     2.9 GB       2,403 s
   Global route and repair     754 s       2.9 GB       619 s
   Detailed route and fill     6,142 s     33.1 GB      5,072 s
   ECO, repair and route       5,853 s     35.3 GB      5,140 s
   Final stage and GDS         351 s       3.4 GB       314 s
   Views and read-back         801 s       3.5 GB       656 s
   ==========================  ==========  ===========  ==========

The first ``make signoff`` ran 11,754 s to its stop in the ECO, and the
resumed one 10,078 s from the ECO to its end (two resumes between them
stopped in the ECO's repair within 5 minutes each), 21,832 s or 6 h 4 min in
all; the layout
steps alone add up to 18,164 s (5 h 3 min) before the sign-off run and the
own checks, against the 5 hours that the whole run must fit in. The clock
stage (hold repair) and the two detailed routes are three quarters of it.

Verdict
=======

.. code-block:: text

   FAIL  rebuilt      1 of 7 items passed
   FAIL  electrical   7 of 13 items passed
   FAIL  slack        35 of 36 items passed
   FAIL  clocks       12 of 16 items passed
   SIGNOFF FAIL erigeron_roi (not signed off): 24 passed; failed: slack, clocks, electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

Placement, size, structure, grid, design, equiv, crossings, lvs, coverage,
parasitics, corners, bench, power, macros, exceptions, constrained, sdc,
routing, ir, gatesim, drc, mutants, rtl and goals passed. ``lock`` had
nothing to compare in the clone's folder, whose parent holds no lock; the
lock check passes in the project's own checkout. The four failures:

- ``slack``: setup -3.9 ps at SS in ``func`` on 2 of 2,448 ends, from
  ``u_proposal_seq.state[1]`` to ``u_proposal_seq.run_floor[3]``, as the ECO
  stage measured it (record ``route_4.rst``). Hold passes at every corner in
  both modes (+4.1 ps SS, +7.3 TT, +4.9 FF).
- ``clocks``: port-register skew of ``clk`` 67.7 ps at SS and 52.7 ps at TT
  (limit 50 ps; FF 44.8 ps passes), with 9 of 605 port registers over at SS,
  the worst ``u_proposal_seq.proposal_box[39]`` at 581.9 ps against a mean
  of 514.1 ps. The flow's own measure (``flow/port_skew.tcl``) read 14.3 ps
  on the same database, over the 582 registers that it takes as port
  registers and against the mean of all 10,918 ``clk`` registers
  (552.3 ps): the two differ in the registers counted and in the mean. Read
  in a flow session on eco-5's database with its extracted parasitics,
  sign-off's own helper (``mean_clock_arrival clk slow``) gives 514.1 ps,
  and the late arrival at ``u_proposal_seq.proposal_box[39]``'s clock pin
  there is 625.6 ps against sign-off's 581.9 ps: the flow's measure, which
  takes each register's late arrival under the SDC's derates, runs about
  40 ps later than sign-off's for the same pins. Release 1.0 had the same
  offset (sign-off's clock latency 451 ps against the flow's extracted mean
  of 484 ps in eco-3) but its port registers sat close to the mean either
  way. Why ``proposal_box[39]``, whose outputs reach only the sample
  generator and its scan neighbour, counts as a port register for sign-off
  was not found. Clock slew at TT is 69.1 ps
  (limit 60 ps) at 9 clock pins, the worst ``u_bank_regs_0.read_data[61]``.
- ``electrical``: max slew over 320 ps at 50 data pins at SS (36 at TT and
  FF), the worst 447 ps at a scan input, others at SDFHx1 outputs (record
  ``route_4.rst``, section 5).
- ``rebuilt``: the committed views are release 1.0's, and this build's
  differ, as they must.

Figures
=======

.. table:: signoff-4 against signoff-3 (report.json of each)

   ==================================  ===================  ===================
   Figure                              signoff-3            signoff-4
   ==================================  ===================  ===================
   Setup slack, SS / TT / FF           +9.9 / +149 / +217   -3.9 / +138 / +206
   Hold slack, SS / TT / FF            +16.5 / +8.4 / +2.9  +4.1 / +7.3 / +4.9
   Port skew clk at SS                 31.0 ps              67.7 ps
   Clock slew, TT                      39.8 ps              69.1 ps
   Clock latency (sign-off's)          451 ps               514 ps
   Cells, signoff's count              83,890               84,021
   Cells placed                        95,922               97,567
   Cell area                           13,082 um2           13,225 um2
   Wire length                         455,572 um           484,110 um
   IR drop VDD                         2.88%                0.83%
   Block power at full load            85.8 mW             61.1 mW
   Standard-cell power, full load      16.14 mW             15.58 mW
   Partial / idle ratio                46.5% / 3.6%         40.6% / 4.1%
   Gated flops / SLVT cells            99.51% / 10.14%      99.51% / 11.97%
   Mutants caught (control)            93.3% (90%)          96.7% (80%)
   DRC judged markers                  0                    0
   ==================================  ===================  ===================

The macro clock pins now have gates of their own, so the SRAM models'
Liberty power falls with their use: the block's full-load power is 61.1 mW
against 85.8 mW, and the static drop 0.83% against 2.88%. Both rest on the
kit's fake SRAM models and the specification's per-macro estimates.

Power
=====

``make power-ratios`` on the same database: partial load is 40.6% of
full-load standard-cell power (6.317 of 15.578 mW, limit 45%) and idle 4.1%
(0.643 mW, limit 15%). The estimate of ``make power-estimate`` on grt-7 had
given 40.3% and 4.1%. The power report by group:

.. code-block:: text

   group                                instances  full load  partial load    idle
   logic                                    75168      6.149         2.030   0.186
   flops                                    11720      4.253         1.606   0.090
   clock tree buffers and loads (clk*)       2573      3.634         1.542   0.109
   balancing chains (clkdelay_*)              658      0.868         0.755   0.241
   clock gates (ICG)                          311      0.258         0.115   0.008
   hold buffers (hold*)                      7137      0.415         0.270   0.010
   standard cells                          224620     15.578         6.317   0.643

``make power-tables`` splits it by place in the clock network (signoff-3's
figures from record power-1 in brackets):

.. code-block:: text

   group                    place in the clock network  instances  full mW  partial mW  idle mW  partial/full %
   balancing chains                  below a unit gate        269    0.174       0.077    0.002   44.3  (121, 0.016 partial)
   balancing chains           below the root gate only        241    0.456       0.439    0.000   96.4  (242, 0.494)
   balancing chains                    on clk, no gate        136    0.232       0.232    0.232  100.0  (108, 0.192)
   clock buffers and loads           below a unit gate       2510    3.192       1.113    0.022   34.9  (2411, 0.895)
   clock buffers and loads    below the root gate only         39    0.356       0.343    0.000   96.4  (219, 1.727)
   clock gates                below the root gate only         47    0.041       0.030    0.000   72.0  (238, 0.125)
   flops                             below a unit gate      11553    4.055       1.417    0.036   34.9  (11381, 1.374)
   flops                      below the root gate only        109    0.143       0.135    0.000   94.2  (284, 0.343)
   hold buffers                 not on a clock network       7137    0.415       0.270    0.010   65.0  (5572, 0.211)
   logic                        not on a clock network      75168    6.149       2.030    0.186   33.0  (75204, 1.972)
   standard cells                                          224620   15.578       6.317    0.643   40.6  (224618, 7.503)

The tree between the root gate and the unit gates fell from 1.73 to 0.34 mW
at partial load. What still runs whenever the root gate is open is 1.15 mW at
partial load: the chains below the root gate only (0.44 mW), the tree
buffers there (0.34 mW), and the 109 flops and 47 gates left on
``core_clk``. The chains on ``clk`` ahead of the root gate (0.23 mW) run even
when the block is idle and are a third of the idle figure.

By unit, the parts that run at near full load are the proposal sequencer's
unit gate (open 85.8% of full-load cycles and 52.2% at partial load), and the
intake units and configuration registers, which have no unit gate:

.. code-block:: text

   unit                    total full  total partial  partial/full %
   (top)                        6.564          2.300            35.0
   (above the unit gates)       1.188          1.147            96.5
   u_lerp_slot_0                1.670          0.470            28.2
   u_lerp_slot_1                1.661          0.468            28.2
   u_fill_intake                0.305          0.315           103.4
   u_crossbar                   1.090          0.306            28.0
   u_proposal_seq               0.416          0.264            63.5
   u_bank_arbiter               0.654          0.188            28.7
   u_sample_gen                 0.393          0.120            30.4
   u_rpn_intake                 0.087          0.095           109.2

Own checks of the same ``make signoff``: the cell mix (gated flops 99.51%,
SLVT cells 11.97%) and the four-state run pass, and the scan shift through
the routed netlist passes (``SCAN SHIFT PASS: 16 chains, 11720 of 11720 scan
flops shifted``). ``make signoff`` ended in failure from the sign-off
verdict (make exited 2). ``make latency-gate`` on the final database, run after it, passes:
10 cycles for all 9,390 bins, with the bank, east-port and status events equal
to the RTL's.
