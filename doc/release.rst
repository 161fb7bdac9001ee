.. ----------------------------------------------------------------------------
.. release.rst    release 1.0 of erigeron_roi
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
