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
partial load is most of every frame, and it carries the SRAM clock pins.
Release 1.1 meets the limit (section 6).

The other open items of the block are listed in the readme, section "Closed
and open".

==============================
Erigeron-ROI release 1.1
==============================

Release 1.1 is the layout of commit b046967 (RTL and flow), judged by the
recorded run signoff-7, which ended in ``SIGNOFF PASS``. Its hand-off views
are those in ``views/``. It is signed off but not tagged. This section gives
what changed from 1.0 and why, the figures of signoff-7, and what stays open.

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
frame start that follows the last beat of a map on the port until its list is
loaded, a core reset no longer disturbs the copy handshake of a commit in
flight, and a core reset no longer reloads the status word while the ring
node may capture it. The flow's
port-skew measure now counts the scan ports, each scan chain starts on its
flop nearest the mean clock arrival (design review, C4), the repairs before
routing keep larger margins, the ECO mends setup and slew by SLVT swaps on
the routed wires when hold and port skew pass, and the clock stage puts a
leaf buffer near registers far from their driver (record ``cts_8.rst``).

6. What was signed off
======================

The layout was built from an empty build folder at commit b046967 (run
signoff-7, record ``signoff_7.rst``), and its whole sign-off run ended in
``SIGNOFF PASS``: 29 checks passed, and frozen, antenna, levels, faults and
record had nothing to judge. The table gives the main figures.

.. table:: Release 1.1, figures of signoff-7

   ==================================  ========================================
   Figure                              Value
   ==================================  ========================================
   Setup slack, SS / TT / FF           +5.1 / +135.6 / +204.3 ps
   Hold slack, SS / TT / FF            +10.9 / +8.7 / +6.4 ps, both modes
   Port-register skew, ``clk``         22.6 ps at SS (limit 50 ps)
   Clock slew at TT                    40.8 ps (limit 60 ps)
   Static IR drop, VDD / VSS           0.80% / 0.74% (limit 3%)
   Cells after synthesis               87,136 (82,269 buffers and ties aside)
   Die                                 263.520 x 133.920 um
   DRC and LVS                         pass
   Gate-level bench runs               24 pass
   ==================================  ========================================

The own checks ran on the same final database and views, by make after the
sign-off run: the cell mix (gated flops 99.48%, SLVT cells 7.53%) and the
four-state run after reset pass, partial-load standard-cell power is 40.5% of
full load (6.356 of 15.714 mW) and idle 4.9%, both within their limits, and
the scan shift passes all 16 chains.

7. What stands open
===================

- The release run: one uninterrupted ``make signoff`` from a clean checkout
  within 5 hours. signoff-7 took 6 h 41 min from an empty build folder to the
  end of its sign-off run, its ECO stage was started twice, and its own
  checks were run after it (a row of ``signoff/pending``).
- The ECO route of the changed nets only has ended clean in one run,
  signoff-7 (a row of ``signoff/pending``).
- The gate-level latency run has not run on this layout's netlist. On the
  netlist of signoff-4, before the RTL repairs, it gave 10 cycles for all
  9,390 bins.
- The views stage's own timing of the shift-mode SDC at FF gives hold
  -2.1 ps on three paths from input ports, where sign-off's ``slack`` reads
  +6.4 ps in shift mode. A one-corner session at FF reads the same, so the
  cause is the reference register that each session chooses for the port
  budgets: with the register that sign-off chose, the same path reads
  +13.2 ps (record signoff-8, section 5).
- A refill frame start taken inside a map is lost when a core reset comes
  before its list is loaded (section 8).

The other open items are listed in the readme, section "Closed and open".

==============================
Erigeron-ROI release 1.2
==============================

8. What changes from 1.1
========================

Release 1.2 is the RTL on ``main`` (records ``repair_2.rst`` and
``repair_3.rst``). No layout of it is signed off yet: runs signoff-9,
signoff-11 and signoff-12 and a ``make signoff`` of commit 9d56fc0 are
recorded in ``runs/``.

- The refill intake keeps the beats that it has taken across a core reset,
  except a refill frame start already paired with a list, so a core reset
  keeps a refill frame start taken but not yet paired (interface
  description, sections 5.3, 5.4 and 6). A core reset during which a ring
  reset acts, as at power-up, empties the intake, and a core reset alone
  keeps it whatever the order in which the two resets were released at
  power-up. The ring reset reaches ``clk``
  through the new synchronizer ``u_cfg_regs.u_sync_ring_reset``.
- The assertion bookkeeping of the copy handshake starts at the ring reset,
  on both clocks, so that its counts agree from power-up on. Synthesis drops
  it.
- Timing and slew only, with the same behaviour at the ports (``make verify``
  passes): the sample generator
  registers its box extents with the command box, and every macro clock pin
  (the bank SRAMs' and both ports of each register file) is driven by an
  ICGx2 clock gate, ``roi_macro_clock_gate``.
