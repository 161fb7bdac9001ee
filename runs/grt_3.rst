.. ----------------------------------------------------------------------------
.. grt_3.rst    global route of cts-3
.. ----------------------------------------------------------------------------

=============================
grt-3: global route of cts-3
=============================

The database of cts-3 (RTL of 5471e3c) was routed globally on M2 to M7 with
the platform's layer adjustments, then repaired at both corners with the
parasitics of the global route. The stage took 1,561 s with 6 threads, most of
it in pin access.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              751937        247783           32.95%             0 /  0 /  0
   M3             1015270        339463           33.44%             0 /  0 /  0
   M4              784001         84269           10.75%             0 /  0 /  0
   M5              815469         63038            7.73%             0 /  0 /  0
   M6              580455         71026           12.24%             0 /  0 /  0
   M7              584068          5428            0.93%             0 /  0 /  0
   Total          4531200        811007           17.90%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 616445 um
   [INFO RSZ-0094] Found 189 endpoints with setup violations.
          0* | ... |  -37.019 |    -2754.1 |    -2726.5 |    189 | u_proposal_seq.g_entry\[10\].top_row\[2\]$_DFF_P_/D
       final | ... |    0.086 |        0.0 |        0.0 |      0 | u_lerp_slot_0.g_lane\[6\].bottom_product\[13\]$_DFF_P_/D
   [INFO RSZ-0046] Found 328 endpoints with hold violations.
           0 | ... |  -4.689 | -17.297 | u_sample_gen.descriptor_data[20]$_DFF_P_/SI
       final | ... |   5.002 |   0.000 | ...
   [INFO RSZ-0032] Inserted 318 hold buffers.
   Total cells:                   97226

No layer overflows; M2 and M3 carry two thirds of the demand and M7 is almost
free, so there is room for the ECO's new wires. The setup misses found after
the global route (worst -37 ps, at the proposal sequencer's order table, the
same paths that place-4 showed) were repaired with 324 buffers and 263 resized
cells. These figures are the flow's own; with grt-2, reloading the database
and timing it again from the guides read 12.5 ps of setup and 51 ps of hold
worse than the flow's last line, so the extracted figures of the routed
database, which the ECO stage reads, are the ones that count.

Checks on the netlist of grt-3
==============================

While the database was being routed, its netlist (clock tree, hold buffers
and scan chains in place, no wires) stood in for the final one in a scratch
sign-off configuration that differs from ``signoff/erigeron_roi.toml`` only
in ``[files]``: ``synth`` is the synthesized netlist of place-4 and ``odb``
the grt-3 database. ``signoff run --only gatesim,equiv,structure,crossings,size``
(3 cores):

.. code-block:: text

   PASS  size         2 of 2 items passed, 80 s        83890 cells (at most 1.5e+05), buffers and ties aside
   PASS  structure    6 of 6 items passed, 91 s
   PASS  crossings    5 of 5 items passed, 159 s
   equiv        outputs 78 of 78, registers 11724 of 11724, clocks 11723 of 11723,
                resets 11723 of 11723, macro inputs 888 of 888 proved equal to the synthesised netlist
   gatesim      12 runs on the synthesized and 12 on the grt-3 netlist, each from three random
                starts and from all ones: all pass (705 s)

``equiv`` and ``gatesim`` reported FAIL only for their rows in
``signoff/pending``, under which nothing failed. ``make scan-shift`` on the
same database traced and shifted every chain:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 11723 of 11723 scan flops shifted

These are not sign-off results: the final netlist comes from the routed
database after the ECO stage.
