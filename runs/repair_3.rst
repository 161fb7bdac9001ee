.. ----------------------------------------------------------------------------
.. repair_3.rst    refill intake buffer at the first core reset
.. ----------------------------------------------------------------------------

======================================================
Repair 3: refill intake buffer at the first core reset
======================================================

1. Defect
=========

Repair 2 made the refill intake keep its buffer across a core reset and empty
it only at a core reset during which a ring reset acts. The flag that tells
the two apart, ``buffer_defined`` in ``roi_fill_intake``, was written only
while ``reset_q`` was high (``buffer_defined <= ~ring_reset_core``), so it
held the value of the last cycle of the previous core reset. At power-up the
ring reset seen on ``clk`` (``ring_reset_core``, the synchronizer
``u_cfg_regs.u_sync_ring_reset`` behind ``ring_reset_q``) is still high in
that cycle whenever ``ring_rst_n`` rises after ``rst_n``, or less than about
three ``ring_clk`` cycles before it. The flag then stayed clear, and the next
core reset emptied the buffer in its first cycle. A refill frame start taken
inside a map before its list was loaded was lost, the rest of that refill
frame was dropped, and the next refill frame abandoned the list. The same
followed the first core reset after any core reset during which a ring reset
acted. The bench's power-up releases ``ring_rst_n`` one ``clk`` cycle before
``rst_n``, inside that window, and its frames run had a core reset alone
before its cut parts, so no run met the case.

2. Test
=======

The sign-off design check allows at most 12 bench runs, and 12 were
registered, so the test is an option of the ordering run. With
``+ring_late`` the bench releases ``rst_n`` at 23.5 ns, one ``clk`` cycle
after the fifth rising edge of ``ring_clk``, and ``ring_rst_n`` at the eighth
(37.5 ns). After the ordering run's own frames and checks it loads the
ring_late case (64 x 32, 8 channels, MAX_KEEP 4, every box at level 2),
commits its set and runs the frames run's cut part: refill frame 0 is cut
short after beat 8 of its 16-beat level-3 map by the start of refill frame 1,
whose RPN frame is not sent, and a core reset of 6 cycles follows 3,000
cycles later. It is the first core reset since the power-up, which the bench
checks. Commit ac80a9a adds the test to the RTL as it stood. Its bench run
(``signoff run --only lock,design,bench``) failed in that run alone, and
all 11 other runs passed:

.. code-block:: text

   power-up: rst_n released at 23.5 ns, ring_rst_n at 37.5 ns
   core reset ends at cycle 29269 after 5000 pooled beats, with beat 3 of refill frame 1 offered: frames from 1 pooled
   BENCH FAIL a refill beat was taken while the start of refill frame 1 (number 1) before it waited for a list (cycle 29274, 29275000)
   BENCH FAIL pooled beat 5000 at cycle 30868, frame 1 variant 0 proposal 0 beat 0: expected tuser 1 tlast 0 data 8300002000000200, actual tuser 1 tlast 0 data 8202140e10094000 (cycle 30868, 30869000)

The pooled beat is frame 2's first descriptor where frame 1's was due. On
copies of the case cut after beats 9 and 10 the RTL failed alike, and so did
a copy with the other runs' power-up order and no earlier core reset. With
``ring_rst_n`` released 56 ns before ``rst_n`` the same case passed.

3. Mend
=======

The flag now describes the present core reset only. It is set in every cycle
outside a core reset and cleared once the ring reset is seen inside one, and
the pointers are cleared while ``reset_q`` is high and either the ring reset
is seen in that cycle or the flag is clear (commit f9ccecb). Power-up still
empties the buffer, since the integration notes (section 4.2) require the
ring reset to act for 5 ``ring_clk`` cycles while ``rst_n`` is low, and the
release order no longer matters. ``fill_tready`` stays a register with no
path from the port's inputs, and the refill rate is unchanged.

4. Result
=========

.. table:: Tests before and after the mend

   =========================================  ======================  ======================
   Test                                       RTL before (ac80a9a)    Repaired RTL (f9ccecb)
   =========================================  ======================  ======================
   ordering ``+ring_late``, cut after beat 8  fail                    pass
   the same case cut after beats 9 and 10     fail                    pass
   frames and resets runs                     pass                    pass
   =========================================  ======================  ======================

``make verify`` on the repaired RTL passes lock, design, all 16 bench items,
coverage and mutants, with the three mutant survivors listed in
``tb/README.rst`` (93, 99 and 107). From a random power-up
(``+verilator+rand+reset+2``), the conflicts and edges runs passed 202 of
202 seeds each and every other run 20 of 20 (``tb/README.rst``, section 1).
The layout of this RTL is run signoff-9.
