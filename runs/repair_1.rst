.. ----------------------------------------------------------------------------
.. repair_1.rst    refill frame start and reset handshakes: tests and repair
.. ----------------------------------------------------------------------------

=====================================================
Repair 1: refill frame start and the reset handshakes
=====================================================

1. Defects
==========

Three RTL defects were repaired together, each after a test that fails on the
RTL as it stood (commit 283066f):

- The refill intake took a refill frame start, and two beats behind it, into
  its beat buffer while no list was loaded, because ``fill_tready`` followed
  the buffer's occupancy alone. A core reset then emptied the buffer, the rest
  of the refill frame had no frame start and was dropped, and the next refill
  frame abandoned the list: a frame whose RPN start beat came after the reset
  was lost (interface description, sections 5.3 and 5.4).
- A core reset during a commit's copy handshake cleared the core's
  acknowledge and its view of the request. The reset core copied the same
  request again, the ring node then answered the stale refresh request, and
  a third copy came after the next frame had started: COMMIT_PENDING stayed
  set through the frame and the late copy cleared FRAME_COUNT.
- A core reset restarted the status toggle from the core side while the ring
  node could still capture the held word, so ``status_hold`` could change
  250 ps before a capture that the constraints allow 1,000 ps.

2. Tests
========

The tests went in first, on the RTL as it stood:

- A check in every bench run that a refill frame start is taken only once an
  RPN frame of a list it can pair with has ended since the last core reset,
  and three cases in the frames run (the defect's case, a start offered while
  its RPN frame is in flight, and a start inside a cut-short refill frame).
- In the resets run, 232 core resets from 5 to 80 ns after byte 3 of COMMIT
  and 20 second resets after the release of a first, each at two phases of
  ``ring_clk``. From 40 ring cycles after the release COMMIT_PENDING must
  read clear and a write must be taken, and STATUS must read 0100 after the
  frame.
- RTL assertions in ``roi_cfg_regs``: ``status_stable`` (the held status word
  is loaded only while no toggle is in flight between the core and the ring
  node), ``copy_once``, ``copy_answers`` and ``copy_first``. The commits run
  adds 640 core resets across the status handshake (15 delays at each of 40
  ``ring_clk`` phases) with a non-zero status word.

The bench run on the RTL as it stood, with the assertions added (commit
5d304ac's ``roi_cfg_regs`` and 283066f's refill intake, bench of commit
7a980d4), passed 5 of 16 items. Every run but idle took a refill frame start
early, for example:

.. code-block:: text

   workload  BENCH FAIL the start of refill frame 0 (number 0) was taken between frames before any RPN frame that it could pair with had ended (cycle 523, 524000)
   resets    [6565000] %Error: roi_cfg_regs.sv:713: Assertion failed in erigeron_roi_tb.dut.u_cfg_regs.status_stable: 'assert' failed.
   commits   [23024000] %Error: roi_cfg_regs.sv:713: Assertion failed in erigeron_roi_tb.dut.u_cfg_regs.status_stable: 'assert' failed.

With the refill intake repaired alone (commit 7c89ee7), the frames run passed
and the resets run still failed on the copy handshake:

.. code-block:: text

   resets    BENCH FAIL COMMIT_PENDING still set 44 ring cycles after the release of the core reset 11.00 ns after byte 3 of COMMIT (cycle 29647, 29648000)

Before the refill intake was repaired, the defect's own case in the frames run
pooled frame 17's first descriptor where frame 16's was due:

.. code-block:: text

   frames    BENCH FAIL pooled beat 7254 at cycle 35548, frame 16 variant 0 proposal 0 beat 0: expected tuser 1 tlast 0 data 8102a820000001ef, actual tuser 1 tlast 0 data 8003241b30000191

3. Repairs
==========

- Refill intake (commit a448dd4). After the last beat of a map and after a
  core reset, each beat is held on the port for one cycle and its
  ``fill_tuser`` is read there, until a map or frame start has been taken. A
  frame start read on the port is taken only into an empty buffer, once the
  next list is loaded and the frame is that list's or older. ``fill_tready``
  stays a register with no path from ``fill_tvalid``. A map start now costs
  four cycles instead of three.
- Copy handshake (commit 6998fcb). The core's acknowledge and its synchronizer
  of the ring node's request take no core reset, so a handshake in flight
  completes and no request is copied twice. If the reset core had copied the
  commit's set, the ring node raises one more request once that handshake has
  closed. Every core reset gets exactly one copy before its first frame.
- Status word (commit 6998fcb). The toggle and its ``clk`` synchronizer take
  no core reset, and the word is loaded on every send, so it is reloaded only
  once the ring node has captured the last one. The first transfer after a
  ring reset is acknowledged but not captured (one flop).

4. Results
==========

On commit 7a980d4 (all three repairs) the bench passes 16 of 16 items, and
the locked runs give the figures of the RTL before: a frame period of 49,426
cycles, 2.000 cycles per bin and 164,294 cycles for the workload. Coverage and
mutants pass on commit e84d403, which has the same RTL and bench: lines 99.1%
and branches 98.3%, 30 of 30 mutants caught and 16 of 20 in control logic.
Survivor 96 of that draw (``u_cfg_regs.shadow_loaded`` inverted, a flop that
then toggles in every cycle, so a frame may start only in every other cycle)
was new. The idle run now checks that ``rpn_tready`` stays high while a frame
may start, and the mutant check on the bench of that change catches it there
(``rpn_tready low in 10000 of 20000 idle cycles``), leaving 3 survivors, all
listed in the testbench notes.

.. table:: Bench items before and after

   ===============================  ===========================  =======
   Run                              283066f, 5d304ac assertions  7a980d4
   ===============================  ===========================  =======
   workload, throughput, partial    fail (frame start)           pass
   idle                             pass                         pass
   frames                           fail                         pass
   resets                           fail (``status_stable``)     pass
   commits                          fail (``status_stable``)     pass
   conflicts, ordering, edges,      fail (frame start)           pass
   tall_maps, latency
   ===============================  ===========================  =======

5. Open
=======

- A frame start that arrives inside a map, cutting the refill frame short, is
  taken before it can be read, so a core reset before its list is loaded
  still loses that frame. No registered ``fill_tready`` can see the beat it
  takes, and a path from ``fill_tuser`` to ``fill_tready`` would leave about
  70 ps of the 450 ps input and output budgets. The interface description
  (section 5.4) states the exception.
- The unit sweeps of the copy and status handshakes (2,408 single and 2,844
  double core resets, 3 x 560 status cases) were run on a harness outside the
  repository, with behavioural models of frame control and the clock gate.
  The bench runs above are the project's own evidence.
- The ``crossings`` check has not run on the repaired RTL; it needs a layout.
