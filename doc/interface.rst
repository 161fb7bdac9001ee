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

   ======================  ====  ===========  =========  ========  =====================================
   Port                    Dir   Clock        Edge       Budget    Function
   ======================  ====  ===========  =========  ========  =====================================
   ``clk``                 in    -            west       -         core clock
   ``rst_n``               in    async        west       -         core reset, active low
   ``ring_clk``            in    -            west       -         ring clock
   ``ring_rst_n``          in    async        west       -         ring reset, active low
   ``rpn_tdata[63:0]``     in    clk          west (N)   400 ps    RPN beat (section 4.1)
   ``rpn_tvalid``          in    clk          west (N)   400 ps
   ``rpn_tuser``           in    clk          west (N)   400 ps    first anchor of a frame
   ``rpn_tlast``           in    clk          west (N)   400 ps    last anchor of a frame
   ``rpn_tready``          out   clk          west (N)   400 ps
   ``fill_tdata[127:0]``   in    clk          west (S)   450 ps    two feature words (section 4.2)
   ``fill_tvalid``         in    clk          west (S)   450 ps
   ``fill_tuser[5:0]``     in    clk          west (S)   450 ps    map start, frame start, frame number
   ``fill_tlast``          in    clk          west (S)   450 ps    last beat of a map
   ``fill_tready``         out   clk          west (S)   450 ps
   ``pool_tdata[63:0]``    out   clk          east       500 ps    descriptor or bin (section 4.3)
   ``pool_tvalid``         out   clk          east       500 ps
   ``pool_tuser``          out   clk          east       500 ps    descriptor beat
   ``pool_tlast``          out   clk          east       500 ps    last bin of a proposal
   ``pool_tready``         in    clk          east       500 ps
   ``ring_in_valid``       in    ring_clk     west       45%       ring byte valid
   ``ring_in_data[7:0]``   in    ring_clk     west       45%       ring byte
   ``ring_out_valid``      out   ring_clk     east       45%
   ``ring_out_data[7:0]``  out   ring_clk     east       45%
   ``scan_en``             in    clk          west       40%       scan shift enable
   ``scan_in[15:0]``       in    clk, [15]    west       40%       chain inputs
                                 ring_clk
   ``scan_out[15:0]``      out   clk, [15]    east       40%       chain outputs
                                 ring_clk
   ======================  ====  ===========  =========  ========  =====================================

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
values of the working set and of the shadow set.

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
   0       COMMIT_PENDING      a commit has been taken, or the ring node has answered a core
                               reset's request for a copy, and the acknowledge of that copy has
                               not yet fallen
   1       WRITE_REFUSED       a write arrived while COMMIT_PENDING was set (write 1 to clear)
   2       CONFIG_ERROR        the shadow set holds an illegal value (section 3.4)
   3       RPN_COUNT_ERROR     an RPN frame's tlast disagreed with its anchor count
   4       FILL_COUNT_ERROR    a map's tlast disagreed with its beat count, or a beat arrived
                               outside a frame
   5       FRAME_ABANDONED     a list was abandoned to a newer refill frame, or the refill frame
                               pooling it was cut short
   6       FRAME_SKIPPED       a refill frame older than the proposal list was drained
   15:8    FRAME_COUNT         frames whose list was pooled whole, modulo 256 (an empty list
                               counts once its refill frame has ended, and a frame that sets
                               FRAME_ABANDONED is not counted)
   ======  ==================  ===================================================================

Bits 2 to 15 come from the core. They are sticky in the core, cleared by a core
reset, and cleared whenever the core takes a copy. Bits 0 and 1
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

A core reset does not reset the core's acknowledge or its synchronized view
of the request, so a handshake in progress completes and no request is copied
twice. If the core had copied a commit's set before the reset, the ring node
raises one more request once that handshake has closed, and COMMIT_PENDING
stays set until its acknowledge has fallen. Every core reset is therefore
answered by exactly one copy before the first frame after it, and no copy
follows the start of that frame unless a new commit is taken.

Core status reaches the STATUS register as held data with a toggle request and
a toggle acknowledge, so STATUS may show a change some ring cycles late. The
core reloads the held word only once it has seen the acknowledge of the
previous toggle, and a core reset resets neither the toggle nor its
synchronized acknowledge, so a transfer in flight completes across it. A ring
reset restarts the transfer. The first word sent after it is acknowledged but
not captured, so STATUS bits 15:2 read 0 until the next word arrives.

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

Requests that meet on one bank, register or frame resolve as given in this
section. Where the outcome depends on the phase between ``ring_clk`` and
``clk``, the order is free and the possible outcomes are listed. The Runs
column names the testbench runs that check an outcome, or says none.

5.1 Feature banks
-----------------

Each bank takes one access per cycle. The table gives the outcome for each
pair of requests that can meet on one bank or one address.

.. table:: Bank requests

   +----------------------------+--------------------------------------------------------+--------------------+
   | Case                       | Outcome                                                | Runs               |
   +============================+========================================================+====================+
   | Refill write and sample    | The write takes both banks of its beat. A slot of the  | every run (arbiter |
   | read on one bank in one    | held pair that needs either bank waits with all four   | assertion)         |
   | cycle                      | of its words, and slot 1 never issues before slot 0. A |                    |
   |                            | bank never sees a read and a write in one cycle, so    |                    |
   |                            | the read-during-write data of the macro are never      |                    |
   |                            | used.                                                  |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | Refill write of a row and  | The read returns the new word. A proposal is offered   | every run (pooled  |
   | a later read of that row   | only once its row b has been taken, and its first bank | values)            |
   |                            | read reaches the bank more than ten cycles after the   |                    |
   |                            | bank write of that row.                                |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | Refill write over a row    | Does not occur. Row r is written only while r - floor  | ordering,          |
   | that a proposal still      | < H_w, so row r - H_w, which shares its address, lies  | tall_maps          |
   | reads                      | below every unfinished proposal, and the first beat of |                    |
   |                            | a map waits until every proposal of the previous map   |                    |
   |                            | has issued its last sample (specification, section     |                    |
   |                            | 6.1). The last read of a proposal reaches its bank     |                    |
   |                            | before any write that can replace the word.            |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | Two slots need the same    | The word is read once and both slots use it. The       | every run          |
   | word                       | result equals two separate reads.                      |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | Two slots need one bank at | Slot 1 issues one cycle after slot 0, and the next     | conflicts          |
   | two addresses              | pair waits for it. Output values and order are         |                    |
   |                            | unchanged.                                             |                    |
   +----------------------------+--------------------------------------------------------+--------------------+

5.2 Configuration ring and commit
---------------------------------

The ring carries one byte per cycle, so two packets never meet. The table
gives the outcome of a packet against a commit, a copy or a reset.

.. table:: Register requests

   +----------------------------+--------------------------------------------------------+--------------------+
   | Case                       | Outcome                                                | Runs               |
   +============================+========================================================+====================+
   | Write of any address but   | Ignored, and WRITE_REFUSED is set. This covers COMMIT, | commits            |
   | STATUS while               | CONTROL and unused addresses. COMMIT_PENDING is set    |                    |
   | COMMIT_PENDING is set      | from the ring cycle after byte 3 of the COMMIT packet, |                    |
   |                            | so every later packet sees it.                         |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | Write of STATUS while      | Accepted. A 1 in bit 1 clears WRITE_REFUSED, and the   | commits (after the |
   | COMMIT_PENDING is set      | other bits are ignored.                                | copy only)         |
   +----------------------------+--------------------------------------------------------+--------------------+
   | Read while COMMIT_PENDING  | Returns the working set, which cannot change until the | commits            |
   | is set                     | acknowledge has fallen.                                |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | Read and write of one      | A read packet returns the value written by any earlier | commits            |
   | register                   | packet, since a write takes effect at its byte 3.      |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | Commit while frames run    | The core takes the copy in a cycle in which no frame   | commits, resets    |
   |                            | is in progress, from its taken RPN start beat to its   |                    |
   |                            | last beat on the east port, so frames in progress      |                    |
   |                            | finish on the old shadow set. From the cycle in which  |                    |
   |                            | the request reaches the core, RPN start beats are held |                    |
   |                            | (``rpn_tready`` low) until the copy is taken. Which of |                    |
   |                            | the frames around the commit is the last on the old    |                    |
   |                            | set is free, because the request crosses from          |                    |
   |                            | ``ring_clk`` to ``clk``. Once one frame has run on the |                    |
   |                            | new set, every later frame does. The copy clears       |                    |
   |                            | STATUS bits 15:2, after which CONFIG_ERROR shows       |                    |
   |                            | whether the new set is legal.                          |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | Core reset while           | The handshake completes with the reset core, and the   | resets             |
   | COMMIT_PENDING is set      | first frame after the reset runs on that commit's set. |                    |
   |                            | If the core copied the set before the reset, the ring  |                    |
   |                            | node raises one more request after the acknowledge has |                    |
   |                            | fallen, and COMMIT_PENDING clears when that second     |                    |
   |                            | handshake ends. The reset core takes exactly one copy  |                    |
   |                            | before its first frame and none once that frame has    |                    |
   |                            | started, so no late copy clears STATUS.                |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | Core reset with no commit  | Once a commit has been taken since the last ring       | none               |
   | pending                    | reset, the ring node raises the copy request for the   |                    |
   |                            | committed set as it stands. COMMIT_PENDING is set      |                    |
   |                            | during this handshake too, and writes in that time are |                    |
   |                            | refused as after a commit.                             |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | Ring reset while           | The copy in progress is undefined, so software must    | none               |
   | COMMIT_PENDING is set      | not reset the ring during a commit.                    |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | STATUS read while the core | Either the old or the new value is returned, also      | none               |
   | status changes             | across a core reset, since the held word is never      |                    |
   |                            | reloaded while the ring node may capture it. The new   |                    |
   |                            | value is shown within 16 ``ring_clk`` cycles.          |                    |
   +----------------------------+--------------------------------------------------------+--------------------+

5.3 Frame starts
----------------

A frame start can arrive while a frame is still in progress. The table gives
the outcome for each stream. Frame numbers pair RPN and refill frames as in
the specification, section 5.5.

.. table:: Frame starts

   +----------------------------+--------------------------------------------------------+--------------------+
   | Case                       | Outcome                                                | Runs               |
   +============================+========================================================+====================+
   | RPN start beat while the   | The beat waits in the intake register with             | workload,          |
   | previous list has not left | ``rpn_tready`` low until a frame may start.            | ordering, commits, |
   | the sorter, while a copy   |                                                        | resets             |
   | is requested, before the   |                                                        |                    |
   | first copy after a core    |                                                        |                    |
   | reset, or while ENABLE is  |                                                        |                    |
   | 0 or CONFIG_ERROR is set   |                                                        |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | ``rpn_tuser`` on a beat    | Ignored. The beat is the next anchor of the current    | none               |
   | inside an RPN frame        | frame, which still ends at ``rpn_tlast`` or beat N.    |                    |
   |                            | When beat N arrives without ``rpn_tlast``,             |                    |
   |                            | RPN_COUNT_ERROR is set and the following beats are     |                    |
   |                            | dropped until the next ``rpn_tuser``, so a frame       |                    |
   |                            | started inside another is lost, and its first beats    |                    |
   |                            | are decoded as anchors of the other.                   |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | ``fill_tuser[1]`` on a     | The current refill frame ends before that beat. If it  | frames             |
   | beat after the first of a  | was pooling a list, FRAME_ABANDONED is set, no further |                    |
   | refill frame and before    | proposal of the list starts, a proposal already taken  |                    |
   | its last map has ended     | by the sample generator is pooled to its last bin, and |                    |
   |                            | the frame is not counted in FRAME_COUNT. If it was     |                    |
   |                            | being drained as older, no bit is set. The beat is     |                    |
   |                            | then paired as a new frame start. A start that follows |                    |
   |                            | the last beat of a map, or that waits on the port      |                    |
   |                            | while the intake is full, is held there                |                    |
   |                            | (``fill_tready`` low) until its list is loaded         |                    |
   |                            | (section 6). A start inside a map that is offered      |                    |
   |                            | while the intake has room is taken at once and waits   |                    |
   |                            | in the intake for its list, and a core reset in that   |                    |
   |                            | wait keeps it (section 5.4).                           |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | Refill frame start before  | The beat stays on the port (``fill_tready`` low) until | workload, ordering |
   | the next list is loaded    | the list is loaded and the beats before it have left   |                    |
   |                            | the intake. A start inside a map is the exception      |                    |
   |                            | given above.                                           |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | Refill frame newer than    | The list is abandoned without output, FRAME_ABANDONED  | frames             |
   | the list                   | is set, and the frame is not counted in FRAME_COUNT.   |                    |
   |                            | The start beat stays on the port (``fill_tready`` low) |                    |
   |                            | and is paired again with the next list.                |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | Refill frame older than    | The refill frame is drained without bank writes and    | frames             |
   | the list                   | FRAME_SKIPPED is set. The list waits for the next      |                    |
   |                            | refill frame.                                          |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | ``fill_tuser[0]`` inside a | Ignored. The beat after the last beat of a map opens   | none               |
   | map                        | the next map whether or not it carries                 |                    |
   |                            | ``fill_tuser[0]``, which only ends an overrun (section |                    |
   |                            | 4.2).                                                  |                    |
   +----------------------------+--------------------------------------------------------+--------------------+

5.4 Resets
----------

Each reset acts on its own domain. The table gives the outcome of a reset of
one domain while the other runs.

.. table:: Resets

   +----------------------------+--------------------------------------------------------+--------------------+
   | Case                       | Outcome                                                | Runs               |
   +============================+========================================================+====================+
   | Core reset while frames    | Every frame is cleared and a partly sent proposal is   | resets, frames,    |
   | run                        | dropped, so the beats before the reset are a prefix of | ordering           |
   |                            | the expected stream. Every frame whose RPN start beat  | (``+ring_late``)   |
   |                            | is taken after the reset is pooled exactly. The refill |                    |
   |                            | intake keeps the beats that it has taken, except a     |                    |
   |                            | refill frame start already paired with a list. A kept  |                    |
   |                            | start that was not yet paired is paired with the next  |                    |
   |                            | list as if it had arrived after the reset. The rest of |                    |
   |                            | an RPN or refill frame cut by the reset is dropped     |                    |
   |                            | without an error bit.                                  |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | Stream transfers in the    | At the first rising edge of ``clk`` at which ``rst_n`` | resets, frames     |
   | first cycle after a core   | is high, ``rpn_tready``, ``fill_tready`` and           |                    |
   | reset                      | ``pool_tvalid`` are low, so a beat offered then is     |                    |
   |                            | held.                                                  |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | Ring reset while frames    | Frames continue on the shadow set and the pooled       | resets             |
   | run                        | stream is unchanged. The working set returns to its    |                    |
   |                            | reset values, and the committed set is not copied to   |                    |
   |                            | the core again until a new commit.                     |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | First ring byte after a    | A packet whose first byte arrives in the fifth         | resets (none for   |
   | ring reset                 | ``ring_clk`` cycle after ``ring_rst_n`` rises, the     | STATUS bits 15:2)  |
   |                            | first one allowed, is handled normally, and a read     |                    |
   |                            | returns the reset value. STATUS bits 15:2 read zero    |                    |
   |                            | until the core status next reaches the node, within    |                    |
   |                            | 16 ``ring_clk`` cycles of the release.                 |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | Core reset after a ring    | The core starts no frame until a commit has been       | resets (STATUS     |
   | reset and before a commit  | taken.                                                 | only)              |
   +----------------------------+--------------------------------------------------------+--------------------+

5.5 Shared units and ties
-------------------------

Consecutive frames share the sorter, the kept-box store and the output
queue, in a fixed order that shows at the ports as held beats. Ties between
keys and boxes resolve as given.

.. table:: Shared units and ties

   +----------------------------+--------------------------------------------------------+--------------------+
   | Case                       | Outcome                                                | Runs               |
   +============================+========================================================+====================+
   | Decode of frame n+1 and    | The RPN start of frame n+1 is held until the ordered   | workload, ordering |
   | order of frame n on the    | list of frame n has left the sorter.                   |                    |
   | sorter                     |                                                        |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | NMS of frame n+1 and       | NMS of frame n+1 waits until pooling of frame n has    | workload, frames   |
   | pooling of frame n on the  | ended, so the list of frame n+1, and with it refill    |                    |
   | kept-box store             | frame n+1, waits.                                      |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | ``pool_tready`` low        | Beats wait in order in the output queue, issue stops   | ordering,          |
   |                            | once the queue's credits are used, and no beat is lost | conflicts,         |
   |                            | or reordered.                                          | tall_maps          |
   +----------------------------+--------------------------------------------------------+--------------------+
   | Equal logits               | The earlier anchor of the frame ranks first. A logit   | edges              |
   |                            | equal to the lowest key of a full sorter is dropped.   |                    |
   +----------------------------+--------------------------------------------------------+--------------------+
   | Equal order keys           | The proposal kept first is pooled first.               | edges              |
   +----------------------------+--------------------------------------------------------+--------------------+
   | 16 I equal to T U          | The candidate is not suppressed.                       | edges              |
   +----------------------------+--------------------------------------------------------+--------------------+

6. Flow control
===============

Every stream may see ``tready`` low in any cycle, and its source must hold
the beat until it is taken. ``rpn_tready`` is low between frames until a frame
may start. ``pool_tvalid`` stays high until its beat is taken, and the beat
does not change meanwhile.

``fill_tready`` is a register and cannot see the beat that it takes. Within a
map the refill intake takes one beat per cycle into a buffer of three beats,
and rows that no proposal needs are taken at that rate without bank writes,
apart from three cycles at the start of each map: the first beat is read on
the port for a cycle, and beat 3 is taken three cycles after beat 2 while the
map is opened. A map start that waits for the proposals of the previous map and a
row held by the window floor wait in this buffer, so up to three beats are
taken there before ``fill_tready`` falls. After the last beat of a map
(``fill_tlast``) and after a core reset, each beat is held on the port with
``fill_tready`` low for one cycle and read there before it is taken, until a
beat with ``fill_tuser[0]`` or ``fill_tuser[1]`` has been taken. A frame start
that has waited on the port for a cycle, whether read there or held by a full
buffer, is taken only once the buffer is empty, the next list is loaded and
the frame is that list's or older (section 5.3). Until then it stays on the
port with ``fill_tready`` low.

After a core reset ends, the block takes the copy of the committed register
set, then accepts RPN beats and drops them until one with ``rpn_tuser``, and
drops refill beats until one with ``fill_tuser[1]``, judging the beats kept in
the refill intake first and then those it accepts. A core reset during which
a ring reset acts, as at power-up, empties the refill intake. No beat is taken
in the first cycle after the reset, so a beat offered then is held and later
dropped or taken as a frame start by these rules. After a ring reset
ends, the ring must stay idle for four ``ring_clk`` cycles, and the first
packet after that is handled normally.
