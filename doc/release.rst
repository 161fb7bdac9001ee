.. ----------------------------------------------------------------------------
.. release.rst    releases of erigeron_roi
.. ----------------------------------------------------------------------------

==============================
Erigeron-ROI release 1.0
==============================

1. Release
==========

Release 1.0 is the layout of the frozen RTL (commit 5471e3c) built by the flow
of commit e1d27e5, tagged ``v1.0``, and judged by the recorded run
signoff-3. The layout stages of that run are place-4, cts-5, grt-5, route-3
and eco-3 (records in ``runs/``), and the hand-off views in ``views/`` were
written from its final database.

2. Rebuilding
=============

``make signoff`` in a clean checkout of the tag rebuilds the release: synthesis,
floorplan, placement, clock tree, global and detailed route, the hold ECO with
its second detailed route, the final stage and GDS, the hand-off views with
their read-back, the whole sign-off run with ``--record``, the own checks, the
power ratios and report, and the scan shift. Thread counts are fixed in
``flow/flow.mk``, so a rebuild on a machine of 15 cores and 48 GB repeats the
figures. The measured step times of signoff-3 add up to about 5 hours; the two
detailed routes need up to 37 GB each and run one after the other.

The stages of signoff-3 were built by the same make rules one at a time
(placement and the floorplan from earlier sessions, whose content the stage
keys matched), and ``make signoff`` then found them up to date and ran the
rest. No uninterrupted run from a clean checkout was timed.

3. What was signed off
======================

The whole sign-off run of signoff-3 ended in ``SIGNOFF PASS``: 29 checks
passed, and frozen, antenna, levels, faults and record had nothing to judge.
The table gives the main figures; ``runs/signoff_3.rst`` has the rest.

.. table:: Release 1.0, figures of signoff-3

   ==================================  ========================================
   Figure                              Value
   ==================================  ========================================
   Setup slack, SS / TT / FF           +9.9 / +149 / +217 ps
   Hold slack, SS / TT / FF            +16.5 / +8.4 / +2.9 ps, both modes
   Port-register skew, ``clk``         31.0 ps at SS (limit 50 ps)
   Clock slew at TT                    39.8 ps (limit 60 ps)
   Static IR drop, VDD / VSS           2.88% / 2.35% (limit 3%)
   Cells, sign-off's count             83,890
   Die                                 264.816 x 134.460 um
   DRC and LVS                         pass
   Gate-level bench runs               24 pass
   ==================================  ========================================

The own checks of the same ``make signoff`` ran on the same database: the
cell mix (gated flops 99.51%, SLVT cells 10.14%) and the four-state run after
reset pass, idle power is 3.6% of full load, and the scan shift passes every
chain.

4. Misses that stand
====================

Partial-load standard-cell power is 46.5% of full load (7.503 of
16.143 mW) against the limit of 45%; the best figure is 46.3% (signoff-2).
Three attempts missed it: the first clock structure (47.6%, signoff-1),
balancing chains of BUFx2 behind the unit gates (46.3%, signoff-2), and BUFx4
sink buffers in place of BUFx12 (cts-5 trial, estimated 45.4% at the clock
stage, with the clock slew limit broken, so it was not routed). The clock
tree above the unit gates runs whenever the root gate is open, which at
partial load is most of every frame, and it carries the SRAM clock pins. The
item is a row of ``signoff/pending``.

The other open items of the block are listed in the readme, section "Closed
and open".

==============================
Erigeron-ROI release 1.1
==============================

Release 1.1 is not declared yet. This section gives what changed from 1.0
and why, the figures of its first full build (signoff-4), and what stands
between that build and the release.

5. What changed from 1.0, and why
=================================

Release 1.0 missed one target: partial-load standard-cell power was 46.5% of
full load against 45% (signoff-3). Record power-1 split that power by place
in the clock network: 3.04 of the 7.50 mW at partial load ran above the unit
gates, in a tree that ran whenever the root gate was open (96.3% of the
cycles at partial load). Release 1.1 changes that structure:

- A unit gate at the root of each of 21 units, and a gate for each SRAM and
  register-file clock pin on the macro's own enable (specification, sections
  7.1 and 7.2). The RTL changes only clock-gate enables; every cycle of every
  port is as in 1.0, and the locked bench, its coverage and its mutants pass.
- Balancing delay only below the gates, except where a register on an
  always-running net needs it for setup or port skew; scan chains walked again
  latest clock first.
- Operand-isolation assertions in the RTL (specification, section 7.3).
- Clock and global-route stages on layer parasitics fitted to extraction
  (record ``wire_rc``), so that the clock and hold estimates that their
  repairs work against match the routed database.
- The ECO stage re-reads the SDC on the extracted parasitics, repairs setup
  without buffering or cloning and with a 5 ps margin, and can route only the
  changed nets (``FLOW_ECO_ROUTE=incremental``, the default since signoff-7,
  where it ended clean at its first start; in eco-4 it had not).

After signoff-4, three RTL defects were repaired, each after a test that
failed first (record ``repair_1.rst``): the refill intake now holds a refill
frame start on the port until its list is loaded, a core reset no longer
disturbs the copy handshake of a commit in flight, and a core reset no longer
reloads the status word while the ring node may capture it. The flow's
port-skew measure now counts the scan ports, each scan chain starts on its
flop nearest the mean clock arrival (design review, C4), the repairs before
routing keep larger margins, the ECO mends setup and slew by SLVT swaps on
the routed wires when hold and port skew pass, and the clock stage puts a
leaf buffer near registers far from their driver (record ``cts_8.rst``).

6. First full build: signoff-4
==============================

``make signoff`` was run in a clean clone of commit 5426545 (run signoff-4,
records ``route_4.rst`` and ``signoff_4.rst``). It stopped in the ECO stage,
whose first setup repair on a routed database met RSZ-0074, and was resumed
in the same build folder at commit 196c888 once the stage was mended. On its
final database:

- Partial-load standard-cell power is 40.6% of full load (6.317 of
  15.578 mW) and idle 4.1%, both within their limits. The tree between the
  root gate and the unit gates draws 0.34 mW at partial load, against
  1.73 mW in release 1.0.
- Hold passes at every corner in both modes (+4.1 ps at SS), and DRC, LVS,
  IR drop (0.83%), equivalence, gate-level simulation, bench, coverage and
  mutants pass: 24 checks in all.
- The gate-level latency run on its netlist gives 10 cycles for all 9,390
  bins, with every bank-pin and east-port event equal to the RTL.
- Sign-off fails on four checks: setup -3.9 ps on 2 ends at SS; port-register
  skew 67.7 ps at SS on 9 port registers and clock slew 69.1 ps on 9 clock
  pins; data slew up to 447 ps on 50 pins; and the committed views, which
  are still release 1.0's.

7. What stands open
===================

- The four sign-off failures above, on the RTL before the repairs. The
  layout of the repaired RTL (signoff-5) is the next build; it has the flow
  changes above except the leaf buffers of the clock stage, which came after its
  clock stage had started.
- The release run: one uninterrupted ``make signoff`` from a clean checkout
  of a commit whose committed views equal the ones it builds, within 5 hours.
  signoff-4's layout steps alone took 5 h 3 min.
- The ECO route of the changed nets only, not yet clean (record eco-4).
