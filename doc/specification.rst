.. ----------------------------------------------------------------------------
.. specification.rst    Erigeron-ROI block specification
.. ----------------------------------------------------------------------------

======================================
Erigeron-ROI block specification
======================================

1. Design
=========

Erigeron-ROI turns the anchor scores and box deltas of a detection network's
region-proposal head into at most 32 region proposals per frame, and pools
each proposal from a four-level feature pyramid to 7 x 7 bins of INT8
features. It is one flat block, ``erigeron_roi``, in ASAP7 at a 1.0 GHz core
clock, with about 50,000 standard cells and ten SRAM macros. The chip holds one
instance, placed between the RPN head (west) and the second-stage head (east),
and data flows west to east across it.

A frame passes through four phases in order.

1. Decode. The RPN stream is read, and every anchor whose logit beats the
   current cutoff is decoded to a box and inserted into the top-k sorter.
2. NMS. The ranked candidates are tested in score order against the kept
   boxes, and up to MAX_KEEP (at most 32) are kept.
3. Order. The kept boxes are assigned a pyramid level and reinserted into the
   same sorter, keyed by level and center row. The ordered list is then copied
   into the proposal sequencer.
4. Pooling. For every channel group, the four level maps arrive on the refill
   stream one after another, and the proposals of each level are pooled in
   center-row order.

Decode of frame n+1 starts once the ordered list of frame n has left the
sorter, so it overlaps pooling of frame n. NMS of frame n+1 waits until
pooling of frame n has finished with the kept-box store.

2. Units
========

Each unit is one module in one file, and every name starts with ``roi_``.

.. table:: Units
   :widths: 22 78

   ========================  ==============================================================
   Module                    Function
   ========================  ==============================================================
   ``roi_rpn_intake``        RPN stream slave, anchor counters, frame number, cutoff test
   ``roi_box_decode``        anchor box, deltas, exponent lookup (``roi_exp_table``), clamp
   ``roi_topk_sorter``       64-entry insertion sorter, score mode and order mode
   ``roi_nms``, ``roi_iou``  candidate walk, pipelined IoU test, kept list
   ``roi_level_assign``      level from area, window fit, order key
   ``roi_proposal_seq``      order table, group and level loop, window floor
   ``roi_fill_intake``       refill stream slave, map tracking, row band, bank writes
   ``roi_sample_gen``        sample coordinates, fractions, neighbor addresses, credits
   ``roi_bank_arbiter``      word merging, conflict hold, refill write priority
   ``roi_feature_bank``      address, write data and read data registers of one bank
   ``roi_crossbar``          registered bank-to-slot network
   ``roi_lerp_slot``         bilinear interpolation lanes of one sample slot
   ``roi_reorder``           one-entry hold of the leading slot, tagged by bin and sample row
   ``roi_bin_accum``         four-sample sum, divide by four, round, saturate
   ``roi_pool_out``          output queue and pooled-feature stream master
   ``roi_cfg_ring``          ring node in the ``ring_clk`` domain
   ``roi_cfg_regs``          working, committed and shadow register sets, status
   ``roi_frame_ctrl``        phase sequencing, root clock gate, error status
   ========================  ==============================================================

SRAMs, clock gates and synchronizers sit behind the wrappers
``roi_sram_256x64``, ``roi_regfile_64x64``, ``roi_clock_gate``,
``roi_macro_clock_gate``, ``roi_sync`` and ``roi_reset_sync``. Every
macro clock pin (the bank SRAMs' and both ports of each register file) is
driven by ``roi_macro_clock_gate``, an ICG one size up from that of
``roi_clock_gate``, because the smaller cell drives such a pin at about the
320 ps slew limit at SS.

The sizing parameter is ``SLOT_CHANNELS`` in ``roi_pkg``, the number of
channels that one sample slot interpolates per cycle. It is 8, which gives one
bin every 2 cycles per channel group. The value 4 (4 cycles per bin) is allowed
by the requirements but is not built, because the stage plan of section 6.3 then
gives 13 cycles of latency, over the limit of 12.

3. Memories
===========

The ten macros are the kit's fake SRAMs. Their Liberty views are typical only,
so their timing carries a 10% derate and every figure that rests on them is an
estimate.

.. table:: Macros

   ==========================  ======================  ============  ==================================
   Instance                    Macro                   Size (um)     Content
   ==========================  ======================  ============  ==================================
   ``u_box_store/u_ram``       ``fakeregfile_64x64``   8.36 x 28.0   decoded boxes, by sorter tag
   ``u_kept_store/u_ram``      ``fakeregfile_64x64``   8.36 x 28.0   kept boxes, by kept slot 0 to 31
   ``u_bank_0/u_ram`` to 7     ``fakeram_256x64``      16.72 x 42.0  feature window
   ==========================  ======================  ============  ==================================

A stored box is four 16-bit fields, x1 in bits 15:0, y1 in 31:16, x2 in 47:32
and y2 in 63:48, in Q11.3 pixels. The kit's behavioural model of
``fakeregfile_64x64`` has ports that differ from its LEF, and its model of
``fakeram_256x64`` ORs every write into the old word. The project therefore
keeps its own model of each, with the LEF's pins, a plain overwrite, read data
that holds while the macro is not enabled, and old data on a read of the
address being written.

4. Clocks, resets and modes
===========================

.. table:: Clocks

   ============  ============  ===========  ===========  ================================
   Clock         Port          func         shift        Domain
   ============  ============  ===========  ===========  ================================
   ``clk``       ``clk``       1.0 ns       10 ns        every unit but the ring node
   ``ring_clk``  ``ring_clk``  5.0 ns       10 ns        ring node, working and committed
                                                         register sets
   ============  ============  ===========  ===========  ================================

The two clocks are asynchronous. Uncertainty is 30 ps for setup and 8 ps for
hold in both modes. The core clock is specified at the SS corner (0.63 V,
100 C). The modes are ``func`` and ``shift`` (``scan_en`` high).

Each reset port (``rst_n``, ``ring_rst_n``) is asynchronous and active low. It
passes a two-stage synchronizer behind ``roi_reset_sync`` and is registered
again in every unit. Every flop has a synchronous reset or none, so the clock
must run for at least four cycles of reset. While the logic behind a port is
in reset, the port accepts no transfer (``rpn_tready``, ``fill_tready`` low,
``pool_tvalid`` low, ``ring_out_valid`` low).

A core reset alone (``rst_n``) clears every frame, drops any partly sent
proposal and clears the shadow register set. After it ends, the core requests a
fresh copy of the committed register set (the interface description, section
3.3) and starts no frame until that copy has arrived. It takes exactly one copy
before that frame, also when the reset meets a commit's handshake, because the
copy and status handshakes in flight complete across the reset. The RPN intake
then discards beats until one with ``rpn_tuser`` set, and the refill intake
discards beats until one with ``fill_tuser[1]`` set, beginning with the beats
that it kept across the reset. The intake keeps every beat that it had taken,
except a refill frame start already paired with a list. A core reset during
which a ring reset acts, as at power-up, empties it instead. Frames are paired
by frame number (section 5.5), so a core reset in the middle of overlapping
frames cannot pair one frame's proposals with another frame's features.

A ring reset alone (``ring_rst_n``) clears the ring node and the working
register set. The committed register set keeps its contents, but nothing reads
it until the next commit overwrites it, so this cannot be seen at the ports.
The core keeps its shadow set and keeps running frames on it until the next
commit. The ring has no
back-pressure, so it must carry no byte during a ring reset and for four
``ring_clk`` cycles after ``ring_rst_n`` rises.

Scan uses 16 chains. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``ring_clk``. The scan ports are declared in the RTL with ``scan_out`` tied
low, and the flow stitches the chains by location after placement. Once the
tree is balanced, each chain keeps its flops but is walked again leaf by
leaf, latest clock first in bins of 20 ps and west to east within a bin, so
that a hop between leaves reaches an earlier clock. A chain starts and ends at
the flops nearest its clock's mean arrival, because the first and last flops
are on the scan ports' paths, which sign-off holds within 50 ps of the mean.

5. Function
===========

5.1 Decode
----------

An anchor is inserted when its logit beats the current cutoff. The cutoff is
CUTOFF, and once the sorter holds 64 candidates it is the larger of CUTOFF
and the lowest key in the sorter. To beat means to be strictly greater, so of
two equal logits the earlier anchor ranks first, and an anchor that only ties
the lowest key of a full sorter is dropped.

For the anchor of aspect a at row i and column j of level l (stride S =
2^l), with anchor width aw and height ah (integer pixels):

.. table:: Decode arithmetic (integers; >> is an arithmetic shift)

   ====================  ====================================================================
   Quantity              Rule
   ====================  ====================================================================
   anchor center (Q.3)   ax = 8 S j + 4 S, ay = 8 S i + 4 S
   center (Q.3)          cx = ax + ((dx aw + 32) >> 6), cy = ay + ((dy ah + 32) >> 6)
   clamped exponent      d = min(max(dw, -1024), 992), likewise for dh
   table index           k = (d + 1024) >> 5, fraction f = (d + 1024) & 31
   exponent (Q.10)       e = E[k] + (((E[k+1] - E[k]) f + 16) >> 5), and e = E[63] at k = 63
   half size (Q.3)       hw = (aw e_w + 128) >> 8, hh = (ah e_h + 128) >> 8
   box (Q11.3)           x1 = clamp(cx - hw), x2 = clamp(cx + hw), y1, y2 likewise
   ====================  ====================================================================

The exponent table has 64 entries E[k] = round(1024 exp(k / 8 - 4)), from 19
to 49,339, and covers dw from -4 to 3.875. The clamp bounds x to 0 and 8
IMAGE_WIDTH, and y to 0 and 8 IMAGE_HEIGHT.

5.2 Top-k sorter
----------------

The sorter holds up to 64 entries of a 12-bit key and a 6-bit tag, in
descending key order. It takes one key per cycle. A new key is placed after
every entry whose key is greater than or equal to it, and when the sorter is
full the last entry falls out. In score mode the key is the logit and the tag
is the box-store address of the decoded box. The tag of a new entry is the
count of entries while the sorter is not full, and the tag of the entry that
falls out once it is full.

5.3 NMS
-------

The candidates are taken in rank order. A candidate is kept when no box kept
so far suppresses it, and the walk ends when MAX_KEEP boxes are kept or the
candidates run out. Kept boxes are numbered in the order kept (the kept slot).
A box B suppresses a candidate A when 16 I > T U, where T is THRESHOLD, I is
the area of the intersection and U = area(A) + area(B) - I, all in Q22.6
square pixels. The intersection width is max(0, min(A.x2, B.x2) - max(A.x1,
B.x1)), and its height likewise. Two boxes of zero area never suppress each
other.

5.4 Level and order
-------------------

For each kept box, in kept order, the level is 2 plus the number of the sizes
LEVEL_SIZE_3, LEVEL_SIZE_4 and LEVEL_SIZE_5 whose square the box area reaches:
(x2 - x1)(y2 - y1) >= 64 s^2. The box then needs the rows t to b of that
level's map (section 5.6). If b - t + 1 exceeds the window's H_w = 2^(11 -
p_l) rows, the level is raised by one and t and b are taken again, until the
span fits. Level 5 always fits (the interface description, section 3.4).

The sorter is then used in order mode, with the key {~(level - 2), ~(t + b)}
(2 + 10 bits), so proposals leave it by ascending level and then ascending
center row t + b, and ties keep kept order. The tag is the kept slot. For any
proposal k and a later proposal j of the same level, t_j + b_j >= t_k + b_k,
so b_k - t_j + 1 never exceeds the larger span, which is at most H_w.

5.5 Frame pairing and errors
----------------------------

The ordered list carries the frame number of its RPN frame. When a refill
frame start arrives with frame number F_r and the next ordered list has
number F_p:

- if F_r = F_p, the refill frame pools that list;
- if F_p - F_r modulo 16 is 1 to 8, the refill frame is older, and it is
  drained whole without bank writes and sets FRAME_SKIPPED;
- otherwise the refill frame is newer, and the list is abandoned without
  output and sets FRAME_ABANDONED. The refill frame is then paired with the
  next list by the same rules.

The first beat of a refill frame is held on the port until the next ordered
list is loaded. A frame start that arrives inside a map of the current refill
frame is taken with the beats of the map instead and waits in the intake (the
interface description, sections 5.3 and 6). When ``fill_tuser[1]`` arrives
before the current refill frame's last map has ended, the current frame issues
no further proposal, a proposal already started finishes, and the new frame
start is then handled as above. FRAME_ABANDONED is set when the frame that is
cut was pooling a list; a frame that was being drained as older has already
set FRAME_SKIPPED and sets nothing more.

5.6 Sample positions
--------------------

A proposal of level l is pooled from its box (x1, y1, x2, y2) in Q11.3. Sample
coordinates are kept in Q.10 level pixels, with the half-pixel offset of
aligned ROIAlign.

.. table:: Sample arithmetic

   ======================  =================================================================
   Quantity                Rule
   ======================  =================================================================
   start (Q.10)            x_s = (x1 << (7 - l)) - 512
   sample pitch (Q.10)     s_x = ((x2 - x1) 4681) >> (9 + l), the box width over 14
   sample j (Q.10)         x_j = x_s + (s_x >> 1) + j s_x, j = 0 to 13, built by additions
   position (Q.8)          q = max(x_j >> 2, 0)
   neighbors               c0 = q >> 8, fraction fx = q & 255, c1 = c0 + 1
   edge                    if c0 >= W_l - 1 then c0 = c1 = W_l - 1 and fx = 0
   ======================  =================================================================

Rows follow the same rules with y, s_y, r0, r1, fy and H_l. Bin (u, v), with
row u and column v from 0 to 6, takes the samples of rows 2u and 2u + 1 and
columns 2v and 2v + 1. A proposal's needed rows run from t = r0 of sample row
0 to b = r1 of sample row 13.

5.7 Interpolation and bins
--------------------------

Every lerp rounds half to even, written rhe(v, n) for v / 2^n. Features are
INT8 values v(r, c) of the current channel group.

.. table:: Interpolation arithmetic

   =================  =================================================================
   Step               Rule
   =================  =================================================================
   horizontal lerp    h(a, b) = rhe(256 a + (b - a) fx, 6), INT8 plus two fraction bits
   top and bottom     p = h(v(r0, c0), v(r0, c1)), q = h(v(r1, c0), v(r1, c1))
   vertical lerp      sample = rhe(256 p + (q - p) fy, 8), in the same Q.2 format
   bin                clamp(rhe(s0 + s1 + s2 + s3, 4), -128, 127)
   =================  =================================================================

The bin value is the four-sample sum divided by four (a shift of 2 in the Q.2
format, and 2 more bits to reach an integer), rounded half to even and
saturated to INT8.

6. Pooling engine
=================

6.1 Feature window
------------------

The eight feature banks hold a window of 2,048 positions of one level and one
channel group. Its row pitch P_w = 2^(p_l) is set per level by PITCH, and it
holds H_w = 2048 / P_w rows as a ring. Map position (r, c) lives in bank (c
mod 4) + 4 (r mod 2) at address ((r mod H_w) >> 1) P_w / 4 + (c >> 2). A
refill beat writes two banks at one address.

The refill intake handles the maps of a frame in order. The first beat of a
map is held until every proposal of the previous map has issued its last
sample. Within a map, with the proposals of that level not yet finished, the
floor is the smallest t among them and the top is the largest b among them.
Row r is written when it lies between the floor and the top, is drained
without a bank write when it lies outside them or when no proposal of the
level is left, and is held in the intake while r - floor >= H_w, where up to
three beats are taken before ``fill_tready`` falls (the interface description,
section 6). The floor only rises. A proposal starts when its row b has been
taken or its map has ended.

6.2 Sample issue and conflicts
------------------------------

The two samples of one bin row are issued together, the left one (even
sample column) in slot 0 and the right one in slot 1. Each needs four words,
and a word that both need is read once. When a word of slot 1 falls in a bank
that slot 0 reads at another address, slot 1 is held for a cycle and slot 0
issues alone. The next pair waits until the held sample has issued, so the
slots never slip apart by more than one cycle. A refill write takes its two
banks first, and a sample that needs one of them waits. Results are tagged by
bin and sample row. Slot 0 never trails slot 1, so a slot 0 result waits in a
one-entry hold until the slot 1 result of the same bin row arrives, and slot 1
results go straight to the bin sum, which takes the two only when their tags
match.

A proposal is issued as its 49 bins, and the first sample pair also carries
the proposal's descriptor, which the bin sum sends as a beat of its own in the
cycle between two bins. The descriptor and each bin take one credit of the
output queue before they are issued, and a credit returns when its beat
leaves on the east port, so no beat in flight is ever lost when
``pool_tready`` falls. The output queue holds 8 beats behind the output
register and is bypassed while empty.

6.3 Stage plan
--------------

The table gives the cycle of each stage after the bank address register, for
a sample that meets no conflict.

.. table:: Stage plan

   =====  ==========================================================
   Cycle  Stage
   =====  ==========================================================
   0      bank address register
   1      SRAM read
   2      read data register
   3      crossbar output register at the slot inputs
   4      horizontal lerp products
   5      horizontal lerp sums, rounded
   6      vertical lerp product
   7      vertical lerp sum, rounded
   8      bin sum, divide by four, round, saturate
   9      output register
   =====  ==========================================================

A sample of a bin's first row waits one cycle in the bin sum for the second
row, so its bin reaches the east port 10 cycles after its bank address
register. The limit is 12 cycles, without conflicts and with ``pool_tready``
high, and an assertion in the RTL checks it for every bin.

6.4 Throughput
--------------

Without conflicts, with the window loaded and with ``pool_tready`` high, one
bin leaves every 2 cycles per channel group. Bins wider than about five
columns of their level meet bank conflicts and take up to 4 cycles.

7. Power and test
==================

7.1 Clock gates
---------------

Every pipeline stage, sorter group, lane and register set sits behind
``roi_clock_gate``, an ICG whose test enable is ``scan_en``, so at least 90%
of the flops are gated. The gates stand in three levels:

- The root gate in ``roi_frame_ctrl`` stops every unit's clock (``core_clk``)
  when no frame is in progress, no beat is pending, no copy of the committed
  set is under way and the core is not in reset. The reset term gives every
  unit its reset cycles whatever the enable flags power up to.
- A unit gate (``u_gate_unit``) at the top of each unit passes ``core_clk`` to
  the unit's own gates and to the unit's ungated registers whose changes it
  covers. Its enable is the OR of those gates' enables and of the conditions
  under which those registers change, so no register sees another edge than
  before.
- The unit's own gates, one for each stage, lane or register set.

An enable that leaves a unit gate's registers unchanged in every cycle in
which it is low is checked by an assertion in the unit's RTL for every
register that follows an expression in every cycle (a valid pipeline, a state
machine or a counter). Each unit's registered reset stays on ``core_clk``,
since it follows the reset in every cycle. A gate or register whose enable or data path has less
than 150 ps of setup slack at SS (power-1) stays on ``core_clk``, because the
unit gate's clock arrives earlier than the unit's own gates' and its OR adds a
gate delay.

.. table:: Unit gates

   ==================  ============================================  =================================
   Unit                Unit enable                                   Left on ``core_clk``
   ==================  ============================================  =================================
   lerp slot           slot valid, product, horizontal, vertical     none
                       and sample valids, reset
   crossbar            either slot's select or output valid, reset   none
   bank arbiter        pair load, held request, any route valid,     issue time stamp (assertions
                       reset                                         only)
   sample generator    accept, setup step, walk, locate, pair and    coordinate and parameter gates,
                       issue valids, credit return, last issue,      first pair, phase and bin column
                       reset
   bin sum             first and second row fire, bin valid, reset   none
   reorder hold        store, held valid, reset                      none
   box decode          anchor valid, decode busy                     none
   IoU                 input valid, any stage valid, reset           none
   level assignment    start, busy, reset                            level register
   NMS                 start, busy, reset                            list gate, state and slot
                                                                     registers
   top-k sorter        pop, clear, insert and their registered       key and entry gates, insert
                       copies, insert done, reset                    flag, accepted flag and tag
   proposal sequencer  list write, list done, pool busy, pool done,  proposal valid, run floor and
                       issue active, proposal issued, reset          run top
   feature bank        request, RAM enable, read pending, reset      none
   ==================  ============================================  =================================

Each SRAM macro has its own gate in ``roi_sram_256x64``, below its bank's unit
gate, enabled by the macro's chip enable, and each register-file port one in
``roi_regfile_64x64``, enabled by the port's enable. A macro samples its pins
only on an enabled edge and holds its read data, so its clock pin toggles
only with an access. The pool output, fill intake, RPN intake, frame control
and configuration units have no unit gate: none of their gates has 150 ps of
enable slack, or they must run whenever a beat may arrive.

In ``roi_proposal_seq`` the band registers load only in a pool cycle that
follows a change of the finish index, the level or the list, not in every
pool cycle; the sequencer's unit gate still follows its pool state.

7.2 Clock distribution
----------------------

Each unit gate is placed at the centre of the clock pins that it drives, at
the root of its unit's subtree, so that the tree between the root gate and
the unit gates carries one pin for each unit together with the gates and
registers left on ``core_clk``. The tree below a unit gate, with its
balancing, runs only while the unit works.

The tree is built without insertion delay, and the early sinks are delayed by
buffer chains toward the median register arrival of their clock:

- a chain for the registers of one of a unit's own gates sits behind that
  gate, unless the gate's enable has less than 40 ps of setup slack, in
  which case it sits ahead of the gate, so that the gate's clock moves with
  its registers' and the enable keeps its time;
- a chain for registers straight below a unit gate sits on the unit's clock;
- registers whose clock runs whenever the root gate or their clock port does
  are left up to 48 ps early, unless their setup needs the delay or they are
  on a port path, since sign-off holds port registers within 50 ps of their
  clock's mean; paths out of them gain the time and hold repair covers the
  paths that they reach early.

The registers of ``clk`` are balanced against each other and those of
``ring_clk`` against each other; the two clocks are asynchronous. The macro
clock pins are not balanced: each sits behind its gate near the registers
that feed and read it.

7.3 Operand isolation
---------------------

The multiplier inputs of an idle slot, an idle lane and the idle IoU and
decode pipelines are held by their registers' enables. Assertions in the RTL
check the rule in every bench run: each compares the operands with their
values one cycle earlier, and they may differ only after a cycle in which
their enable was high. The horizontal multipliers take their operands
straight from the crossbar's registers, so those checks sit on the lerp
slot's inputs.

.. table:: Operand-isolation assertions

   ===============  ==========================================  ======================================
   Module           Operands                                    Enable
   ===============  ==========================================  ======================================
   lerp slot        row fraction of the slot                    slot valid
   lerp slot, lane  the lane's four neighbour bytes and its     the lane's input active
                    column fraction (horizontal multipliers)
   lerp slot, lane  top and bottom values and the row fraction  the lane's product active
                    (vertical multiplier)
   IoU              side lengths, stage 2                       stage 1 valid
   IoU              intersection area, stage 4                  stage 3 valid
   IoU              area sum, stage 5                           stage 4 valid
   box decode       offsets and exponent steps, stage 1         anchor valid
   box decode       half-size operands, stage 2                 stage 1 valid
   ===============  ==========================================  ======================================

Each assertion failed once on a copy of the design whose gate for those
operands was held open, and the same copies pass the bench without the
assertions. The IoU threshold operand comes from the configuration and is
not checked.

7.4 Power targets
-----------------

Full load is frames of 32 proposals back to back on a 256 x 256 image with
eight channel groups. Partial load is frames of 8 proposals (MAX_KEEP = 8) at
the same frame period, and idle is the clock running with no frame. The
power targets below cover standard cells only, since the SRAM models carry no
power, and are measured from the activity of the routed netlist in these three
bench runs.

.. table:: Power and cell-mix targets

   ==========================================  ======================
   Target                                      Limit
   ==========================================  ======================
   Idle standard-cell power                    at most 15% of full load
   Partial-load standard-cell power            at most 45% of full load
   Flops behind clock gates                    at least 90%
   SLVT cells                                  at most 35%
   ==========================================  ======================

8. Floorplan
============

The outline is a rectangle twice as wide as it is high, long east to west,
sized by the flow for 54% utilization of the core by standard cells (flops at
their scan size) and macros.

RTL freeze: the RTL of commit 5471e3c is frozen. Its synthesis (run place-4
of the layout record) gave 88,849 cells and 12,212 um2 of cell area at scan
size; with 6,086 um2 of macros, 54% utilization and the 2:1 outline give a
core of 260.496 x 130.140 um (33,901 um2) and, with the 2.16 um margin, a die
of 264.816 x 134.460 um (35,607 um2). Later RTL changes need a reason from a
report, a review or a failing test. Release 1.1 changes it for the unit clock
gates, the macro clock gates and the band enable of section 7.1, on the power
report of record power-1, and adds assertions; the outline stays.

.. table:: Regions, west to east

   ==========  ===========  ===============================================================
   Region      Share        Content
   ==========  ===========  ===============================================================
   West        28.5%        RPN intake and decode (north), sorter, box and kept stores on
                            the north edge, NMS, level assignment, refill intake (south)
   Middle      44%          the eight banks in two rows of four, mirrored pairs (MY beside
                            R0) facing two shared pin channels, sample generator and
                            arbiter on the west side of the array
   East        27.6%        crossbar output registers, lerp slots, reorder hold, bin
                            sum, pool output
   ==========  ===========  ===============================================================

The bank pins are on their inner edges on M4, so each mirrored pair faces one
channel of 12.96 um that holds the address, write data and read data
registers of its four banks. Read data of the west channel crosses the east
pair of banks on M5 to M7, which the macros leave free. Pins are placed by
script in interface order, inputs on the west edge and outputs on the east
edge, on M4.

Signals use M2 to M7. The grid has M1 and M2 rails, straps on M5, M6 and M7
that share those layers with the signals, and a mesh on M8 and M9, with the
block pins on M9. The static drop analysis feeds each rail at bumps no more than 40 um
apart, several feed points across each pad, and adds 4 mW for each bank and
2 mW for each register file.

9. Sizes and margins
====================

The window holds 2,048 positions, since eight banks of 256 words each hold
one 8-channel word per position. With a pitch of P_w columns it holds 2048 /
P_w rows, so a pitch of 1024 still leaves the two rows of one bank pair, and
the address is 8 bits.

A conflict-free sample reaches the east port 10 cycles after its bank address
register, against a limit of 12, and a bank conflict adds one cycle to its
pair. The credit loop from the walker through the pipeline to the east port
and back takes 15 cycles, in which about 7.5 bins are issued at one bin every
2 cycles, so 9 credits (the output register and 8 queue entries) sustain the
full rate.

Each lerp is split over two stages, because a 9-bit difference, an 8 x 9
product and a rounding add need about 1.1 ns at the slow corner, over the
0.9 ns that a stage has after setup, uncertainty and OCV.
