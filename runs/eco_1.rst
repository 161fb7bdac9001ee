.. ----------------------------------------------------------------------------
.. eco_1.rst    hold ECO on the routed database of route-2
.. ----------------------------------------------------------------------------

===========================================
eco-1: hold ECO on route-2, four tries
===========================================

The ECO stage reads the routed and filled database, extracts it with the
platform's rules, reports the clock and the port-register skew, repairs on
those parasitics, and routes again the nets of every new, resized or moved
cell. On route-2 the extraction gave:

.. code-block:: text

   eco: routed, extracted clk, 10921 registers, mean 484.7 ps, min 455.3, max 538.9
   eco: routed, extracted ring_clk, 802 registers, mean 218.3 ps, min 192.2, max 245.4
   port skew: routed, extracted clk, ... 582 port registers, worst 30.1 ps (u_fill_intake.write_wrap$_SDFFE_PP0P_), 0 over 50 ps
   port skew: routed, extracted ring_clk, ... 153 port registers, worst 25.9 ps (u_cfg_regs.g_anchor[9].width[10]$_DFF_P_), 0 over 50 ps
   eco: routed setup 6.7 ps (0 ends), hold -15.6 ps (18 ends)
   [INFO RSZ-0046] Found 284 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12 hold buffers.
   eco: 228 new or resized cells, 456 nets routed again

The extracted clock is 12% faster than the global-route estimate on which it
was balanced (clk 484.7 against 551.0 ps, ring_clk 218.3 against 249.9 ps at
grt-4), close to the 14% that signoff-1 found against the M5 estimate of
cts-3. Because the balance now holds in proportion, the port skew stayed at
30.1 ps, and no chain had to be trimmed.

.. table:: The first three tries of the ECO's route

   ====  =========================================  ============================================
   Try   Change                                     Router, first iteration
   ====  =========================================  ============================================
   1     as committed before                        stopped by GRT-0703 when a delay-chain stage
                                                    was removed; the clock edits are now made
                                                    only when the port skew needs them
   2     clock edits off                            825,384 markers at 30%: the incremental
                                                    global route of a fresh session gave guides
                                                    to all 94,000 nets, and the extractor had
                                                    rewritten the wires in that session
   3     guides kept only on the 456 nets routed    3,004 markers after 22 minutes (1,643 M1
         again, extraction in a session of its own  and 1,024 M2 spacing next to the new
                                                    cells), 2,735 at 90% of the second iteration
   ====  =========================================  ============================================

The third try routed only its own nets, but the cells that the repair added
left M1 and M2 spacing faults next to their neighbours that the router
cleared at about 270 in 20 minutes (the stage's message counts 228 "new or
resized" cells; all 228 are new). It was stopped, and the stage now
passes the routed database on unrepaired (``set repair 0`` in
``flow/eco.tcl``, with the reason), so the hold miss stands at sign-off.
The 18 ends that miss lie at the input ports, as ``make flow-worst-by-unit``
shows on the final database with the flow's own extraction (SS, scan enable
free):

.. code-block:: text

   unit                           setup_ps    hold_ps    ends setup<0  hold<0
   u_proposal_seq                      6.7        4.8    2618       0       0
   u_topk_sorter                      39.5       -1.6    2564       0       1
   u_fill_intake                      88.7      -15.6     972       0      10
   u_rpn_intake                      132.2      -12.3     202       0       4
   u_frame_ctrl                      277.7       -2.8      58       0       3
   TOTAL 24931 timing-check pins in 38 units; worst setup 6.7 ps, worst hold -15.6 ps

A scratch session then repeated the third try's repair on the same database
and SPEF and listed what it added: 228 new cells, every one an HB4xp67 delay
cell (the repair's own message counts 12 "hold buffers"), since the ECO
session never applied the platform's dont-use list, which bars the ``*xp*``
cells. ``flow/eco.tcl`` now applies the list before its repair. A fourth try,
in a scratch copy of the build with the repair on, the list applied and the
65 BUFx2 chain ends resized to BUFx4 (for the clock slew of signoff-2), added
23 hold buffers and resized 65 cells (346 cells and 692 nets in all), and its
router met the same faults:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3105.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing     1611   1019      0     25      0      4      0      0      0      0
   Short                0    128      9     68      0     17      0      2      2      9
   [INFO DRT-0267] cpu time = 04:06:44, elapsed time = 00:22:09, memory = 32917.60 (MB), peak = 35272.42 (MB)

So the HB4xp67 cells were not the cause, and it stays open. The faults are
as many with BUFx2 cells, which suggests that they lie between the new
cells' pins and wires of untouched nets, which keep no guide in this stage
and which the router therefore cannot move. The next try should route again
the nets of every cell next to a new or resized one as well, as the closing
notes of the sign-off tool advise for nets that a pin access blocks. The
fourth try was stopped after its first iteration; it is not part of any
recorded run.

The stage as it now runs took 138 s; the final stage (fill, reports, GDS
merge) 325 s at a peak of 3.4 GB; the views 10 minutes with their read-back,
at most 3.3 GB a session.
