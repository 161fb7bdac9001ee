.. ----------------------------------------------------------------------------
.. eco_1.rst    hold ECO on the routed database of route-2
.. ----------------------------------------------------------------------------

===========================================
eco-1: hold ECO on route-2, three tries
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

.. table:: The three tries of the ECO's route

   ====  ===============================================  ===========================================
   Try   Change                                           Router, first iteration
   ====  ===============================================  ===========================================
   1     as committed before                              stopped by GRT-0703 when a delay-chain stage
                                                          was removed; the clock edits are now made
                                                          only when the port skew needs them
   2     clock edits off                                  825,384 markers at 30%: the incremental
                                                          global route of a fresh session gave guides
                                                          to all 94,000 nets, and the extractor had
                                                          rewritten the wires in that session
   3     guides kept only on the 456 nets routed again,   3,004 markers after 22 minutes (1,643 M1 and
         extraction in a session of its own              1,024 M2 spacing next to the moved cells);
                                                          2,735 after the second iteration's 90%
   ====  ===============================================  ===========================================

The third try routed only its own nets, but the cells that the repair moved
or resized left M1 and M2 spacing faults next to their neighbours that the
router cleared at about 270 in 20 minutes. It was stopped, and the stage now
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

What is left to try: an ECO that only adds hold buffers on those input paths,
placed in the gaps that the fillers leave, with no resizing (the repair of
the third try resized 216 cells to add 12 buffers, and the spacing faults lay
next to moved cells); or a larger hold margin on the input ports before
detailed routing, since their paths extract faster than global route
estimates them.

The stage as it now runs took 138 s; the final stage (fill, reports, GDS
merge) 325 s at a peak of 3.4 GB; the views 10 minutes with their read-back,
at most 3.3 GB a session.
