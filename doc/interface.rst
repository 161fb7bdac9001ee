.. ----------------------------------------------------------------------------
.. interface.rst    ports, registers and streams of erigeron_roi
.. ----------------------------------------------------------------------------

==============================
Erigeron-ROI interface
==============================

1. Overview
===========

This document gives what is seen at the ports and registers of
``erigeron_roi``: the port list and budgets, the configuration ring and its
registers, the three stream formats, and the outcome wherever two requests
meet on one address or resource. The function behind the ports (decode, NMS,
level assignment, sample positions and arithmetic) is given in the Erigeron-ROI
block specification, which this document cites by section.

2. Ports
========

Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output drives 5 fF.
Every output is driven by a register. Budgets are given in the ``func`` mode,
against the mean clock arrival at the registers. In ``shift`` mode every port
has 40% of the 10 ns period in and out.

.. table:: Ports

   ====================  ====  ===========  =========  ========  =====================================
   Port                  Dir   Clock        Edge       Budget    Function
   ====================  ====  ===========  =========  ========  =====================================
   ``clk``               in    -            west       -         core clock
   ``rst_n``             in    async        west       -         core reset, active low
   ``ring_clk``          in    -            west       -         ring clock
   ``ring_rst_n``        in    async        west       -         ring reset, active low
   ``rpn_tdata[63:0]``   in    clk          west (N)   400 ps    RPN beat (section 4.1)
   ``rpn_tvalid``        in    clk          west (N)   400 ps
   ``rpn_tuser``         in    clk          west (N)   400 ps    first anchor of a frame
   ``rpn_tlast``         in    clk          west (N)   400 ps    last anchor of a frame
   ``rpn_tready``        out   clk          west (N)   400 ps
   ``fill_tdata[127:0]`` in    clk          west (S)   450 ps    two feature words (section 4.2)
   ``fill_tvalid``       in    clk          west (S)   450 ps
   ``fill_tuser[5:0]``   in    clk          west (S)   450 ps    map start, frame start, frame number
   ``fill_tlast``        in    clk          west (S)   450 ps    last beat of a map
   ``fill_tready``       out   clk          west (S)   450 ps
   ``pool_tdata[63:0]``  out   clk          east       500 ps    descriptor or bin (section 4.3)
   ``pool_tvalid``       out   clk          east       500 ps
   ``pool_tuser``        out   clk          east       500 ps    descriptor beat
   ``pool_tlast``        out   clk          east       500 ps    last bin of a proposal
   ``pool_tready``       in    clk          east       500 ps
   ``ring_in_valid``     in    ring_clk     west       45%       ring byte valid
   ``ring_in_data[7:0]`` in    ring_clk     west       45%       ring byte
   ``ring_out_valid``    out   ring_clk     east       45%
   ``ring_out_data[7:0]`` out  ring_clk     east       45%
   ``scan_en``           in    clk          west       40%       scan shift enable
   ``scan_in[15:0]``     in    clk, [15]    west       40%       chain inputs
                               ring_clk
   ``scan_out[15:0]``    out   clk, [15]    east       40%       chain outputs
                               ring_clk
   ====================  ====  ===========  =========  ========  =====================================

The three streams follow AXI4-Stream. A beat transfers on a rising edge of
``clk`` at which both ``tvalid`` and ``tready`` are high. ``tready`` may depend
on the block's state but never on ``tvalid`` in the same cycle.

3. Configuration
================

3.1 Ring protocol
-----------------

The configuration ring carries bytes from node to node on ``ring_clk``. This
node forwards every byte one cycle after it arrives (``ring_out_valid`` is
``ring_in_valid`` delayed by one cycle). Bytes are grouped into packets of four
in order of arrival, counted on valid cycles only. A ring reset restarts the
count.

.. table:: Ring packet

   ======  ==========================================================
   Byte    Content
   ======  ==========================================================
   0       node identifier (this node answers to ``8'h52``)
   1       bit 7 set for a write, bits 6:0 register address
   2       data bits 7:0
   3       data bits 15:8
   ======  ==========================================================

A read packet addressed to this node leaves the node with bytes 2 and 3
replaced by the register's value, sampled when byte 1 arrived. Every other
packet passes unchanged. A write to this node takes effect when byte 3
arrives. A read of an unused address returns zero and a write to one is
ignored.

3.2 Registers
-------------

Registers are 16 bits wide. Unused bits read zero. The values below are reset
values of the working and committed sets, and of the shadow set.

.. table:: Register map

   ========  =====================  =====  ===========  ===========================================
   Address   Name                   Bits   Reset        Function
   ========  =====================  =====  ===========  ===========================================
   0x00      CONTROL                0      0            ENABLE: frames may start
   0x01      COMMIT                 -      -            a write of any value commits
   0x02      STATUS                 15:0   0            see the STATUS table
   0x03      IMAGE_WIDTH            10:0   256          image width in pixels
   0x04      IMAGE_HEIGHT           10:0   256          image height in pixels
   0x05      CUTOFF                 11:0   0x800        logit cutoff, two's complement
   0x06      NMS                    3:0    8            THRESHOLD, T of the specification, section 5.3
                                    13:8   32           MAX_KEEP, 1 to 32
   0x07      CHANNELS               6:0    64           feature channels, 1 to 64
   0x08      PITCH                  15:0   0x3456       log2 of the window pitch, 4 bits per
                                                        level (level 2 in bits 3:0, level 5 in
                                                        15:12)
   0x09      LEVEL_SIZE_3           10:0   32           side (pixels) from which a box is level 3
   0x0A      LEVEL_SIZE_4           10:0   64           side from which a box is level 4
   0x0B      LEVEL_SIZE_5           10:0   128          side from which a box is level 5
   0x10-1B   ANCHOR_WIDTH[l][a]     10:0   see below    anchor width, address 0x10 + 3(l-2) + a
   0x20-2B   ANCHOR_HEIGHT[l][a]    10:0   see below    anchor height, address 0x20 + 3(l-2) + a
   ========  =====================  =====  ===========  ===========================================

The anchor reset values use S = 2^(l+3) pixels (32 at level 2): aspect 0 is
S wide and S/2 high, aspect 1 is S by S, and aspect 2 is S/2 wide and S high.

The STATUS register is read-only but for bit 1.

.. table:: STATUS

   ======  ==================  ===================================================================
   Bit     Name                Set when
   ======  ==================  ===================================================================
   0       COMMIT_PENDING      a commit has been taken and its copy has not been acknowledged
   1       WRITE_REFUSED       a write arrived while COMMIT_PENDING was set (write 1 to clear)
   2       CONFIG_ERROR        the shadow set holds an illegal value (section 3.4)
   3       RPN_COUNT_ERROR     an RPN frame's tlast disagreed with its anchor count
   4       FILL_COUNT_ERROR    a map's tlast disagreed with its beat count, or a beat arrived
                               outside a frame
   5       FRAME_ABANDONED     a frame lost proposals to a cut-short or newer refill frame
   6       FRAME_SKIPPED       a refill frame older than the proposal list was drained
   15:8    FRAME_COUNT         frames completed, modulo 256
   ======  ==================  ===================================================================

Bits 2 to 15 come from the core. They are sticky in the core, cleared by a core
reset, and cleared when the core takes the copy of a commit. Bits 0 and 1
are kept in the ring domain.

3.3 Commit and copy
-------------------

Software writes the working set and then writes COMMIT. The commit copies the
working set into the committed set and raises a copy request to the core. The
copy request and its acknowledge are levels (a four-phase handshake). From the
commit until the acknowledge has fallen again, COMMIT_PENDING is set, and every
write except a write of STATUS is refused and sets WRITE_REFUSED. The committed
set therefore cannot change while the core copies it.

The core takes the request once every frame in progress has finished, holds
the start of the next frame, copies the committed set into its shadow set in
one cycle, clears its sticky error bits and acknowledges. A frame always runs
on one shadow set from start to end.

After a core reset, the core asks the ring node for a copy. The ring node
answers by raising the copy request without changing the committed set, once
no commit is pending and once a commit has been taken since the last ring
reset. Until that copy arrives the core starts no frame. After a ring reset
alone the core keeps its shadow set.

Core status reaches the STATUS register as held data with a toggle request and
a toggle acknowledge, so STATUS may show a change some ring cycles late.

A ring reset while COMMIT_PENDING is set leaves the copy in progress
undefined, so software must not reset the ring during a commit.

3.4 Legal values
----------------

The core checks the shadow set after each copy. An illegal value sets
CONFIG_ERROR, and no frame starts until a legal set has been committed.

- IMAGE_WIDTH is a multiple of 64 from 64 to 1984, and IMAGE_HEIGHT a multiple
  of 32 from 32 to 2016.
- MAX_KEEP is 1 to 32, and CHANNELS is 1 to 64.
- Every log2 pitch p_l is 2 to 10 (a pitch of 4 to 1024 columns), and
  2^(p_l) is at least the map width W_l of that level.
- The level 5 map fits the window whole: 2^(p_5) x H_5 is at most 2048.

4. Stream formats
=================

4.1 RPN stream
--------------

A level l (2 to 5) has a map of W_l = IMAGE_WIDTH / 2^l columns and H_l =
IMAGE_HEIGHT / 2^l rows, with stride 2^l pixels. Each map position carries
three anchors, one per aspect. A frame carries N = 3 (W_2 H_2 + W_3 H_3 + W_4
H_4 + W_5 H_5) beats, one anchor per beat, ordered by level, row, column and
then aspect. A 256 x 256 image gives 16,320 beats.

.. table:: RPN beat

   ========  ==========  =============================================
   Bits      Field       Format
   ========  ==========  =============================================
   11:0      logit       signed integer
   23:12     dx          signed Q2.9 (units of 1/512)
   35:24     dy          signed Q2.9
   47:36     dw          signed Q3.8 (units of 1/256)
   59:48     dh          signed Q3.8
   63:60     frame       frame number, read on the first beat of a frame
   ========  ==========  =============================================

``rpn_tuser`` marks the first beat of a frame and ``rpn_tlast`` its last.
A frame ends at the earlier of ``rpn_tlast`` and beat N. If the two disagree,
RPN_COUNT_ERROR is set. When beat N arrives without ``rpn_tlast``, the
following beats are discarded until one with ``rpn_tuser``. A beat without
``rpn_tuser`` where a frame should start is discarded and sets
RPN_COUNT_ERROR, except before the first frame start after a core reset,
where beats are discarded without an error.

4.2 Refill stream
-----------------

The refill stream carries, for each channel group g from 0 to G - 1 (G =
ceil(CHANNELS / 8)), the maps of levels 2 to 5 in turn, each in raster order,
whether or not a level has proposals. A beat carries two horizontally adjacent
positions of one row, columns 2k and 2k + 1, so a map takes W_l H_l / 2 beats.
A 256 x 256 image with 64 channels gives 21,760 beats per frame.

.. table:: Refill beat

   =============  =========================================================
   Signal         Content
   =============  =========================================================
   tdata[63:0]    feature word at column 2k: channel 8g + c in bits 8c+7:8c
   tdata[127:64]  feature word at column 2k + 1
   tuser[0]       first beat of a map
   tuser[1]       first beat of a frame (also the first of its first map)
   tuser[5:2]     frame number, read on the first beat of a frame
   tlast          last beat of a map
   =============  =========================================================

Features are INT8 in two's complement. A map ends at the earlier of its
``fill_tlast`` and its last expected beat. If the two disagree,
FILL_COUNT_ERROR is set, and when the last expected beat arrives without
``fill_tlast``, the following beats are discarded until the next map start. A
beat that arrives between frames without ``fill_tuser[1]`` is discarded and
sets FILL_COUNT_ERROR, except before the first frame start after a core
reset, where beats are discarded without an error. Within a map,
``fill_tuser[0]`` is ignored.

4.3 Pooled-feature stream
-------------------------

For each frame the block sends, for each channel group g in turn, for each
level from 2 to 5, the proposals of that level in order (the specification, section 5.4). Each
proposal is a descriptor beat followed by 49 bin beats in raster order (bin row
0 to 6, and within a row bin column 0 to 6).

.. table:: Descriptor beat (``pool_tuser`` high)

   ========  ==================================================================
   Bits      Content
   ========  ==================================================================
   13:0      x1 in Q11.3 pixels
   27:14     y1
   41:28     x2
   55:42     y2
   60:56     kept slot (rank among the kept boxes, 0 is the best score)
   62:61     level minus 2
   63        set on the first descriptor of each channel group
   ========  ==================================================================

A bin beat carries channel 8g + c in bits 8c+7:8c as INT8, with ``pool_tuser``
low. Lanes at or beyond CHANNELS (in the last group) carry zero.
``pool_tlast`` is set on the 49th bin beat of each proposal.

5. Contention and ordering
==========================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that the order is free.

.. table:: Outcomes of meeting requests

   ==============================================  ==================================================================
   Case                                            Outcome
   ==============================================  ==================================================================
   Refill write and sample read on one bank in     The write takes the bank and the sample waits. A sample never
   one cycle                                       reads a row that is being written, because rows are written only
                                                   ahead of every unfinished proposal (specification, section 6.1).
   Two slots need the same word                    The word is read once and both slots use it. The result equals two
                                                   separate reads.
   Two slots need one bank at two addresses        Slot 1 issues one cycle after slot 0, and the next pair waits for
                                                   it. Output values and order are unchanged.
   Equal logits                                    The earlier anchor of the frame ranks first. A logit equal to the
                                                   lowest key of a full sorter is dropped.
   Equal order keys                                The proposal kept first is pooled first.
   16 I equal to T U                               The candidate is not suppressed.
   Commit while frames run                         Frames in progress finish on the old shadow set. The next RPN frame
                                                   start is held until the copy is taken.
   Register write while COMMIT_PENDING is set      Refused and flagged in WRITE_REFUSED, except a write of STATUS.
   Read and write of one register                  A read packet returns the value written by any earlier packet, since
                                                   a write takes effect at its byte 3.
   STATUS read while the core status changes       Either the old or the new value is returned. The new value is
                                                   shown within 16 ``ring_clk`` cycles.
   New RPN frame while the previous frame's NMS,   The first beat is held (``rpn_tready`` low) until the previous
   order or copy-out is unfinished                 ordered list has left the sorter.
   Refill frame start before its list is loaded    The first beat is held (``fill_tready`` low) until it is loaded.
   ``pool_tready`` low                             Beats wait in order in the output queue, issue stops once the
                                                   queue's credits are used, and no beat is lost or reordered.
   ==============================================  ==================================================================

6. Flow control
===============

Every stream may see ``tready`` low in any cycle, and its source must hold
the beat until it is taken. ``rpn_tready`` is low between frames until a frame
may start. ``fill_tready`` is low while the first beat of a map or a frame is
held and while a row is held by the window floor. Rows that no proposal needs
are taken at one beat per cycle without bank writes. ``pool_tvalid`` stays
high until its beat is taken, and the beat does not change meanwhile.

After a core reset ends, the block takes the copy of the committed register
set, then accepts RPN beats and drops them until one with ``rpn_tuser``, and
accepts refill beats and drops them until one with ``fill_tuser[1]``. A beat
offered in the first cycle after a reset ends is either held or dropped by
these rules, never taken as part of a frame. After a ring reset ends, the ring
must stay idle for four ``ring_clk`` cycles, and the first packet after that
is handled normally.
