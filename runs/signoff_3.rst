.. ----------------------------------------------------------------------------
.. signoff_3.rst    recorded make signoff of release 1.0
.. ----------------------------------------------------------------------------

=====================================================
signoff-3: make signoff of release 1.0 (eco-3)
=====================================================

What was run
============

``make signoff`` at commit e1d27e5 (``signoff`` 1.6d). The layout stages had
been built by the same make rules one at a time in this build folder: the
placement of place-4 (whose keys matched; the floorplan stage reran for a
comment and gave the same database), then cts-5, grt-5, route-3, eco-3, the
final stage and the views. ``make signoff`` found them up to date and ran
``signoff run signoff/erigeron_roi.toml -j 6 --record`` through the committed
configuration only, the own checks on the synthesized netlist, the power
ratios, the power report and the scan shift, all on the same final database.
The whole run wrote its figures to ``runs/signoff.csv``.

.. table:: Wall time and peak memory of each step (stamps of the build)

   ==========================  ==========  ===========
   Step                        Time        Peak memory
   ==========================  ==========  ===========
   Synthesis                   196 s       -
   Floorplan and grid          66 s        1.0 GB
   Placement                   377 s       1.8 GB
   Clock tree and repair       2,403 s     2.8 GB
   Global route and repair     619 s       3.0 GB
   Detailed route and fill     5,072 s     35.6 GB
   ECO, repair and route       5,140 s     37.2 GB
   Final stage and GDS         314 s       3.4 GB
   Views and read-back         656 s       3.4 GB
   Whole sign-off run (-j 6)   1,815 s     -
   Partial and idle power      440 s       -
   Scan shift                  532 s       -
   ==========================  ==========  ===========

Synthesis and placement are the figures of the session that built them
(signoff-2's record). The steps add up to about 4 h 54 min on this machine
(15 cores, 48 GB); the second detailed route of the ECO stage is new against
signoff-2. The clock stage and the route ran beside a trial and a gate-level
simulation, so their times are a little long.

Verdict
=======

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS erigeron_roi: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passed: lock, rebuilt (the committed views equal the built
ones), placement, size, structure, grid, design, equiv, parasitics,
electrical, slack, corners, lvs, crossings, coverage, macros, power,
constrained, clocks, exceptions, sdc, routing, bench, ir, gatesim, drc,
mutants, rtl and goals. ``frozen`` and ``antenna`` are not applicable (the
configuration freezes nothing, and the kit has no antenna rules).

Own checks on the same layout: cell mix (gated flops 99.51%, SLVT 10.14%)
and the four-state run pass; idle power 3.6% of full load passes; partial load
46.5% misses (limit 45%); the scan shift through the routed netlist passes
(``SCAN SHIFT PASS: 16 chains, 11723 of 11723 scan flops shifted``).
``make signoff`` ended with status 1, from the partial-load ratio alone.

Figures
=======

.. table:: signoff-3 against signoff-2 (report.json of each)

   ==================================  ===================  ===================
   Figure                              signoff-2            signoff-3
   ==================================  ===================  ===================
   Setup slack, SS / TT / FF           +6.7 / +163 / +229   +9.9 / +149 / +217
   Hold slack, SS / TT / FF            -15.6 / -11.1 /      +16.5 / +8.4 /
                                       -6.5 ps              +2.9 ps
   Port skew clk, SS / TT / FF         31.6 ps, worst       31.0 / 22.5 / 25.0
   Clock slew, TT                      75.6 ps (13 pins)    39.8 ps
   Cells, signoff's count              83,890               83,890
   Cell area                           12,994 um2           13,082 um2
   Wire length                         454,214 um           455,572 um
   Standard-cell power, full load      16.04 mW             16.14 mW
   Partial / idle ratio                46.3% / 3.6%         46.5% / 3.6%
   IR drop VDD / VSS                   2.88% / 2.35%        2.88% / 2.35%
   DRC judged markers                  0                    0
   ==================================  ===================  ===================

The worst hold is now at the bank write data of bank 5 at FF (+2.9 ps), where
the ECO's second route left least of its 10 ps margin; the refill-intake scan
input that led signoff-2 has +16.5 ps at SS. The clock slew fell from 75.6 to
39.8 ps once the balancing chains ended in their BUFx4.

Partial load rose from 46.3% to 46.5%: the ECO's 1,217 cells (hold buffers
5,572 against 4,383) and the 20 more chain buffers run at partial load much
as at full load, while the rest of the design is unchanged. The power report
(``build/checks/power_report.rst``) gives every group:

.. code-block:: text

   group                                instances  full load  partial load    idle
   logic                                    75204      5.947         1.972   0.168
   flops                                    11723      4.374         1.771   0.090
   clock tree buffers and loads (clk*)       2654      4.551         2.706   0.108
   balancing chains (clkdelay_*)              483      0.752         0.708   0.201
   clock gates (ICG)                          286      0.206         0.135   0.008
   hold buffers (hold*)                      5572      0.313         0.211   0.008
   standard cells                          224618     16.143         7.503   0.582

The third attempt on this target, BUFx4 sink buffers (cts-5), was judged at
the clock stage and not routed; the item stays in ``signoff/pending`` with its
three attempts.

Not run or not checked: a second whole run to compare against this record,
and the gate-level latency check on this netlist (it ran on signoff-2's,
which has the same RTL).
