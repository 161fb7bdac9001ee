.. ----------------------------------------------------------------------------
.. integration.rst    chip integration notes for erigeron_roi
.. ----------------------------------------------------------------------------

================================
Erigeron-ROI integration notes
================================

1. Placement in the chip
========================

The block is placed between the RPN head on its west side and the
second-stage head on its east side. The RPN stream enters on the north half of
the west edge and the refill stream on the south half. The pooled-feature
stream, the ring output and the scan outputs leave on the east edge. The ring
input and the scan inputs enter on the west edge. Pins are on M4, in interface
order along each edge.

2. Clocks and resets
====================

``clk`` and ``ring_clk`` are asynchronous. Neither needs a phase relation to
the other, and every crossing inside the block is synchronized. Port budgets
are given against the mean clock arrival at the block's own port registers, so
the chip's clock tree must balance the block's ``clk`` pin to the registers of
the RPN head, the DMA and the second-stage head within the budgets of the
interface description, section 2.

Both resets are asynchronous to assert and to release at the pins. Inside,
each passes a two-stage synchronizer and acts synchronously, so the clock of
its domain must run for at least four cycles while the reset is low. The
ring must carry no byte during a ring reset and for four ``ring_clk`` cycles
after it.

3. Configuration
================

Software writes the working registers over the ring, then writes COMMIT. The
block applies a commit between frames. Until STATUS shows COMMIT_PENDING
clear again, further writes are refused. ENABLE starts in the cleared state,
so no frame is accepted until a legal set has been committed with ENABLE set.

4. Streams
==========

The RPN source and the refill DMA must mark frame starts and carry the same
4-bit frame number on the first beat of a frame on both streams. The block
pairs frames by this number after a core reset or an error. The refill DMA
must send every map of every channel group in the order of the interface
description, section 4.2, also for levels without proposals, since the block
drains rows that no proposal needs at one beat per cycle.

The second-stage head may hold ``pool_tready`` low at any time. The block
queues 8 beats behind its output register. A sample reaches the east port at
most 12 cycles after its bank address register when there is no bank
conflict and ``pool_tready`` stays high, which sets the credits that the head
must provide.

5. Power and test
=================

The block's supplies are VDD and VSS, with pins on M9 over the whole core. The
static drop analysis assumes bumps of both rails over the bank array at most
40 um apart per rail. The block draws its clock only while a frame is in
progress or a beat is pending, so the idle current is mostly leakage.

Scan has 16 chains. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``ring_clk``. Every chain inverts, because the scan flop has only an inverted
output. During shift, both clocks run at 10 ns and ``scan_en`` is high.
