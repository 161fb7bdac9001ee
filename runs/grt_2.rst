.. ----------------------------------------------------------------------------
.. grt_2.rst    global route of the cts-2 database
.. ----------------------------------------------------------------------------

=====================================
grt-2: global route of the cts-2 tree
=====================================

Global routing on M2 to M7 ran on the cts-2 database, followed by the stock
design and timing repair with global-route parasitics. The stage took
2267 s, of which 1294 s went to ``repair_timing``. No layer overflowed:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              763703        256916           33.64%             0 /  0 /  0
   M3             1036760        360042           34.73%             0 /  0 /  0
   M4              799215         96127           12.03%             0 /  0 /  0
   M5              830060         76732            9.24%             0 /  0 /  0
   M6              589770         71300           12.09%             0 /  0 /  0
   M7              591577          4151            0.70%             0 /  0 /  0
   Total          4611085        865268           18.76%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 652862 um

Repair started from 791 setup ends at -44.8 ps (TNS -18.9 ns) and 733 hold
ends at -16.7 ps, and ended as follows:

.. code-block:: text

       final | ... |    0.091 |        0.0 |        0.0 |      0 | u_bin_accum.bin_data\[30\]$_SDFF_PP0_/D
   [INFO RSZ-0040] Inserted 212 buffers.
   [INFO RSZ-0051] Resized 450 instances: 110 up, 0 up match, 0 down, 340 VT
       final | ... |   5.001 |   0.000 | u_topk_sorter.g_group[2].g_entry[4].below_key[0]$_DFFE_PP
   [INFO RSZ-0032] Inserted 309 hold buffers.

Timing on reload
================

The stage writes no timing report (``SKIP_REPORT_METRICS``). The database
was therefore reloaded with its route guides (``read_guides``) and timed with
global-route parasitics. That gave worse figures than the repair's own:

.. table:: grt-2 on reload

   =================================  ==============
   Figure                             grt-2
   =================================  ==============
   Setup WNS, slow (ps)               -12.5
   Setup TNS (ps)                     -36
   Setup ends failing                 6
   Hold WNS, fast (ps)                -51.0
   Hold ends failing                  835
   Register clock arrival, clk (ps)   328 to 469
   Same, 5th to 95th percentile (ps)  333 to 422
   Cell area (um2)                    13,792 (58%)
   =================================  ==============

With routed clock wires the insertion fell from about 550 to 366 ps, and the
spread of register arrivals grew from 53 to 90 ps between the 5th and 95th
percentiles. The balancing chains are cells with little wire, so they kept
their delay while the wire-dominated tree became faster, and the free
registers now arrive about 15 ps after the gated ones on average. The worst
hold ends are scan inputs of ``u_rpn_intake``, whose gate hangs on ``clk``.
Whether the difference to the repair's own figures lies in the reload or in
the repair was not settled. The extracted timing of the ECO stage decides it.

The RTL changed (commit 661000a) while this stage ran, so the database no
longer matches the sources and was not routed further.

Deck check of the grid and cells
================================

To try the kit's deck on this design before any routed database existed, the
grt-2 database (no signal wires and no filler cells yet) was streamed to GDS
with the flow's ``do-gds`` and given to ``signoff run --only drc`` through a
scratch configuration that differs from ``signoff/erigeron_roi.toml`` only in
``[files]`` and in the feed points of this outline (3 cores, 1321 s):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1321 s
           fail pending/*: nothing fails under the pending row erigeron_roi:drc: remove the row
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_64x64
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
           note: 68991 markers lie in 11 rules that stock blocks break too, and are not judged

So the grid (M1 to M9, with the V6 and V7 cut pitches of ``flow/pdn.tcl``)
and the placed cells gave no judged marker in the 76 windows drawn. Signal
wires and fillers were not in this GDS.
