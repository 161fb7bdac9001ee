.. ----------------------------------------------------------------------------
.. design_review.rst    review findings against the plan and their fixes
.. ----------------------------------------------------------------------------

==========================
Erigeron-ROI design review
==========================

1. Scope
========

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it: normal operation (O), limits,
errors and mode changes (L), and budgets (B). A second round (R) worked cases
through the frame overlap, the resets and the pooling pipeline, and later
changes to the architecture were added to it. The clock distribution of
release 1.1 (C) was reviewed from the requirements and the specification's
clock sections alone. Each row gives
the failing case, its severity, the fix now in the specification, and the
bench run or flow run that covers it. Bench runs are named by their
``+test=`` argument.

2. Findings
===========

The table below lists every finding and its fix.

.. table:: Review findings

   =====  ========  ===============================================================  ===============================================================  ==========================
   ID     Severity  Failing case                                                     Fix                                                              Covered by
   =====  ========  ===============================================================  ===============================================================  ==========================
   O1     serious   A bank conflict holds slot 1 for a cycle (a 6-column bin,        Per-slot queues tagged by bin and sample row. The bin sum        ``conflicts``, assertion
                    samples at x 9.0 and 12.0 both need bank 1), and a fixed-cycle   takes the queue heads only when the tags match.                  in ``roi_bin_accum``
                    bin sum mixes samples of two bins.
   O2     serious   The next map starts writing while proposals of the previous      The first beat of a map is held until every proposal of the      ``ordering``
                    map still pool, and overwrites their rows.                       previous map has issued its last sample.
   O3     serious   The next frame's first map arrives before its proposals exist,   Frame start marked on ``fill_tuser[1]`` and held until that      ``ordering``,
                    so it is drained, overwritten or deadlocks.                      frame's ordered list is loaded.                                  ``workload``
   O4/L1  serious   A box clamped to the image bottom needs a row past the map's     ROIAlign edge clamp (last row or column used twice with a        ``edges``
                    end, which never arrives.                                        fraction of zero) in the sample rule and the fit check.
   O5     serious   The kit's SRAM model ORs a write into the old word, so maps      Own models of both macros with a plain overwrite.                ``tall_maps``, gate-level
                    taller than the window read old OR new.                                                                                           runs
   L2     serious   A core reset alone makes the intakes take the middle of a        Both intakes drain to the next frame start, and counts are       ``resets``
                    frame as a new frame.                                            checked at tlast.
   L3     serious   A configuration write lands while frames overlap, or the core    Commit register, request held until acknowledged, writes         ``commits``
                    copies half-written registers.                                   refused meanwhile, copy at a frame boundary.
   L4     serious   After a reset of one domain a toggle parity hides or invents     Four-phase handshake, and a fresh copy after a core reset.       ``resets``
                    an update.
   L5     serious   Center-row keys rounded to whole rows tie, and the first         Key t + b in half rows of the clamped span, which bounds the     ``edges``
                    pooled box needs a row that the other still holds: deadlock.     window need by H_w.
   L6     minor     Ring bytes in the cycles after a ring reset are dropped.         The ring is idle during a ring reset and for four cycles         ``resets``
                                                                                     after it (an interface rule).
   L7/B2  serious   At 4 channels a slot the latency is 13 cycles, over 12.          ``SLOT_CHANNELS`` is 8. The value 4 is not built.                ``latency``
   L8/B6  minor     Pitch 2048 gives one window row and a 9-bit address.             Pitch limited to 4 to 1024, and CONFIG_ERROR above.              ``commits``
   B1     serious   A one-stage lerp needs about 1.1 ns at SS.                       Two stages per lerp.                                             placed timing at SS
   B3     serious   With 10% of flops ungated and every refill row written, idle     Root clock gate, decode clocked only for passing anchors,        power-ratio script
                    is near 17% and partial load near 55% of full load.              unneeded rows drained without writes.
   B4     serious   The bank array draws 2.8 W/mm2, and point feeds 50 um apart      Bumps of both rails over the array at 40 um per rail at most,    ``signoff`` ir check
                    give about 4.7% static drop.                                     each given as feed points across its pad.
   B5     minor     Chain 15 is in ``ring_clk`` but its ports were budgeted          Chain 15 ports constrained against ``ring_clk``.                 ``signoff`` sdc check
                    against ``clk``.
   R1     serious   A core reset alone during overlapping frames restarts the RPN    A 4-bit frame number on the first beat of each stream's frame.   ``frames``
                    intake one frame ahead of the refill intake, so every later      An older refill frame is drained and a newer one abandons the
                    frame pairs proposals with another frame's features.             list.
   R2     serious   The copy after a reset loads cleared, uncommitted or changing    A committed set in the ring domain, changed only by a commit     ``resets``, ``commits``
                    register values.                                                 and stable during a copy. A core reset recopies it, and a ring
                                                                                     reset leaves the shadow set alone.
   R3     serious   When ``pool_tready`` falls, samples in flight have nowhere to    An output queue of 8 beats, and every bin and descriptor takes   ``ordering``
                    go.                                                              a credit before it is issued.
   R4     serious   After a conflict the slots stay apart, so later conflict-free    The next pair waits until the held sample has issued, so the     ``conflicts``,
                    samples exceed 12 cycles.                                        slots realign after every conflict.                              ``latency``
   R5     serious   A refill frame cut short leaves proposals waiting for a map      A frame start inside a frame abandons the current frame's        ``frames``
                    that only comes from behind the held frame start: deadlock.      remaining proposals and releases the kept store.
   R6     minor     After the realignment of R4, slot 1 never leads, so its queue    A one-entry hold for slot 0 and none for slot 1. Assertions      ``conflicts``,
                    is never written, and slot 0 holds at most one sample: seven     check that the hold never overflows and that slot 1 is taken on  ``latency``, assertions
                    of the eight queue entries are dead storage (found by the        arrival.
                    mutant analysis of the first pass).
   C1     serious   Registers below a gate left on ``core_clk`` are delayed to the   A gate whose enable has under 40 ps of setup slack keeps its     ``slack`` (setup and clock
                    median arrival, which now sits a unit gate and its subtree       chain ahead of it, so the gate moves with its registers. The     gating at SS)
                    (about 106 ps at SS, taking 50 ps for an ICG and 28 ps for a     rest is repaired with margin before routing and by threshold-
                    buffer level) below the root gate, so the gate's own enable      voltage swaps on the routed wires.
                    loses that time: an enable with 80 ps at power-1 ends near
                    -31 ps. Extracted, signoff-4 missed setup by 17.4 ps, most of
                    it at unit-gate enables.
   C2     minor     The clock sections never say that reset opens the root gate.     The root gate's enable includes the core reset and its           RTL (``roi_frame_ctrl``);
                    Read literally, a flag that powers up at 0 leaves ``core_clk``   registered copy (section 7.1).                                   no run tells the two
                    stopped through the reset, and no unit loads its synchronous                                                                      readings apart
                    reset.
   C3     minor     The box decode's unit enable has no reset term, so a stage       None needed: decode busy is the OR of the stage valids, so a     RTL (``roi_box_decode``)
                    valid that powers up at 1 would pass a phantom anchor into the   stage valid that powers up at 1 opens the gate itself and the
                    sorter.                                                          reset clears it on that edge.
   C4     serious   Walked latest clock first, each chain starts on its latest       Each chain starts on its flop nearest its clock's mean arrival   ``clocks`` (port skew at
                    register, which is the ``scan_in`` port's register. The flow's   and keeps its last flop (section 4), and the flow's port-skew    every corner, scan ports
                    port-skew measure left the scan ports out and read 14.3 ps,      measure counts the scan ports.                                   included)
                    while sign-off read 67.7 ps on 9 chain heads (signoff-4).
   =====  ========  ===============================================================  ===============================================================  ==========================
