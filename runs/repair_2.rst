.. ----------------------------------------------------------------------------
.. repair_2.rst    refill start at a core reset, assertion bookkeeping
.. ----------------------------------------------------------------------------

====================================================================
Repair 2: refill frame start at a core reset, copy-handshake asserts
====================================================================

1. Defects
==========

Two defects of release 1.1's RTL (commit b046967, unchanged to aa0e029) were
repaired together, each after a test that fails on that RTL:

- A refill frame start that cuts a map short is taken blind, because
  ``fill_tready`` is a register, and waits in the intake's buffer of three
  beats for its list. A core reset emptied the buffer, so the rest of that
  refill frame had no frame start and was dropped, and the next refill frame
  then abandoned the list. A frame whose RPN start beat came after the reset
  was lost. The interface description stated this as an exception to the
  rule that every such frame is pooled exactly (sections 5.3 and 5.4).
- The bookkeeping of the assertions ``copy_once`` and ``copy_answers`` in
  ``roi_cfg_regs`` (``request_parity``, ``request_previous``,
  ``request_copied``, ``commit_parity``, ``commit_copied``) had no reset, so
  at the first copy after power-up the comparison rested on power-up values.
  The bench started every flop at zero and never saw it.

2. Tests
========

Both tests went in first and were run on the RTL as it stood:

- The frames run gains three parts on 8 channels, MAX_KEEP 4 and every box
  at level 2. Refill frames 22, 25 and 28 are cut short after beat 8, 9 and
  10 of their 16-beat level-3 map by the start of the next refill frame,
  whose RPN frame is not sent, and a core reset of 6 cycles follows 3,000
  cycles later. Both later frames must be pooled exactly.
- The conflicts and edges runs power up with every flop and memory at a
  random value (``+verilator+rand+reset+2``, seeds 118 and 586).

.. code-block:: text

   frames     BENCH FAIL pooled beat 8404 at cycle 51079, frame 23 variant 0 proposal 0 beat 0: expected tuser 1 tlast 0 data 8301ac04e0000000, actual tuser 1 tlast 0 data 81000012f0000000 (cycle 51079, 51080000)
   conflicts  [273000] %Error: roi_cfg_regs.sv:731: Assertion failed in erigeron_roi_tb.dut.u_cfg_regs.copy_once: 'assert' failed.
   edges      [253000] %Error: roi_cfg_regs.sv:731: Assertion failed in erigeron_roi_tb.dut.u_cfg_regs.copy_once: 'assert' failed.

The pooled beat is frame 24's first descriptor where frame 23's was due. The
cuts after beats 9 and 10 failed alike on copies of the bench with the parts
reordered, since the run stops at its first failing part.

At most seeds, flops that power up at random also fire RTL assertions in the
first one or two ``clk`` cycles, before the reset registers have taken the
reset, which lies outside the rule's window. The bench therefore switches
assertions off at time zero and on between the release of both reset ports
and the next rising edge of ``clk`` (``$assertoff`` and ``$asserton``, which
name nothing inside the design), and fails a run in which they never came on.
With that window the conflicts and edges runs on the RTL before the repair
failed ``copy_once`` at 96 of 202 seeds each (seeds 118 and 586 among them).
Without it, the repaired RTL failed 200 of 202 seeds in the first two cycles,
mostly ``status_stable`` and ``copy_first``.

3. Mend
=======

At a core reset the intake now keeps its buffer. It drops only a frame start
that the pairing state has already judged (``head_paired``: the first map of
a paired frame has not popped its first beat), in the first reset cycle,
together with the same start if it is taken from the port in that cycle. The
discard state after the reset drops the rest of a paired frame as before,
without an error bit, and stops at the first frame start, which is then
paired with the next list as if it had arrived after the reset.
``fill_tready`` and the port-side hold after a reset are unchanged.

At power-up the buffer holds whatever its flops powered up with, so a ring
reset seen on ``clk`` during a core reset (``u_cfg_regs.u_sync_ring_reset``,
a new two-flop synchronizer) clears ``buffer_defined`` and the reset then
empties the buffer. The integration notes (section 4.2) now require
``ring_rst_n`` low for 5 ``ring_clk`` cycles while ``rst_n`` is low at
power-up. The assertion bookkeeping now resets with the ring reset on
``ring_clk`` and with the ring reset seen on ``clk``.

4. Result
=========

On the repaired RTL with both tests, ``make verify`` passes lock, design,
all 16 bench items, coverage and mutants, with the same three mutant
survivors as before (93, 99 and 107, listed in ``tb/README.rst``). The three
refill frames whose starts were taken before the reset are pooled exactly.
From a random power-up with the assertion window, 202 of 202 seeds pass in
each of the conflicts and edges runs, and 20 of 20 in each of the other ten
runs.

.. table:: Tests before and after the mend

   ======================================  ======================  ======================
   Test                                    RTL before (aa0e029)    Repaired RTL
   ======================================  ======================  ======================
   frames, start cut in after beat 8       fail                    pass
   frames, after beats 9 and 10            fail                    pass
   conflicts, random power-up, 202 seeds   106 pass, 96 fail       202 pass
   edges, random power-up, 202 seeds       106 pass, 96 fail       202 pass
   ======================================  ======================  ======================

Synthesis of the repaired RTL in run signoff-8 holds 11,732 flops (11,729
before): the synchronizer's two stages and ``buffer_defined``. On that run's
placed database, sign-off's crossings check passes with the new synchronizer
(its crossing is ``u_cfg_regs.ring_reset_q`` into
``u_cfg_regs.u_sync_ring_reset.stage_0``), equiv and rtl pass (12 of 36,492
compare points rest on random cycles, as the check notes), and the
four-state run after reset (``scripts/xcheck.sh``) passes on its synthesized
netlist. The layout itself is run signoff-8.
