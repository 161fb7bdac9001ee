.. ----------------------------------------------------------------------------
.. cts_1.rst    first clock tree of the full design
.. ----------------------------------------------------------------------------

=====================================
cts-1: first clock tree of the block
=====================================

The tree was built on the place-2 database with the stock insertion-delay
mode of the tree builder, the SRAM clock pins taken off before the tree and
hung back on it afterwards, and timing repair at both corners. The stage took
1849 s, of which 1660 s went to ``repair_timing``.

The clock has three levels. The 9 clock gates and 38 registers on ``clk``
include the root gate of ``u_frame_ctrl``, whose output ``core_clk`` clocks
245 unit gates and 288 free registers. The tree builder puts every gate's
clock pin on a tree of its own, sized with the latency of the gate's subtree,
and then balances the levels with delay buffers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 245 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 288 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 123 delay buffers

Repair then ran as follows:

.. code-block:: text

   [INFO RSZ-0094] Found 855 endpoints with setup violations.
       0* | ... | -132.204 |    -3705.0 |   -36903.7 |    855 | u_sample_gen.u_gate_parameter.u_icg/ENA
   final | ... |  -25.955 |     -176.1 |      -68.0 |      4 | u_lerp_slot_0.g_lane\[5\].top_product\[14\]$_DFF_P_/D
   [INFO RSZ-0046] Found 11232 endpoints with hold violations.
           0 | ... | -140.543 | -80351.719 | u_fill_intake.g_entry[0].beat[94]$_DFF_P_/SI
       final | ... | -109.244 | -18026.268 | u_fill_intake.g_entry[1].beat[81]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 13594 hold buffers.

Diagnosis
=========

The same tree was built again in a scratch session and timed with the SDC
read and the parasitics estimated afterwards. At the slow corner the register
clock pins arrived between 280 and 645 ps. The registers of any one gate
agreed to within a few ps, so the spread lay between gates. The unit gates'
clock pins arrived between 390 and 555 ps, and the latency balancing had
overshot the gates on ``clk``, whose registers arrived at 465 to 508 ps while
some behind the root gate arrived at 290 ps. Setup failed at gate enables and
in the lerp and IoU datapaths, and hold failed on scan paths between early and
late branches (-196 ps before repair).

The post-tree script had two faults. The SRAM clock pins were hung on the
nearest pin of their old net whatever its kind, so five of the twelve went
onto delay-buffer nets ahead of the gates. The script also estimated the
parasitics before reading the SDC again. In a session that reloads the
database, that order left the clock nets without their wire capacitance.

``-balance_levels`` gave the same tree. With ``-no_insertion_delay`` the unit
gates and the free registers behind the root gate arrived together (431 to
504 ps), but everything on ``clk`` arrived about 300 ps ahead of the rest.

Fix
===

The tree is now built with ``-no_insertion_delay``, and ``clock_post.tcl``
balances the gates by measurement. For each clock, the target is the median
register arrival at the slow corner. Each unit gate, and each free register
on ``clk`` or behind the root gate, gets a chain of ``BUFx4_ASAP7_75t_L``
cells, one stage for each whole step by which its registers are early. The
first pass uses 24 ps steps and the second pass, after timing again, 16 ps.
The SRAM clock pins now join the leaf net of the nearest register, and the
SDC is read before the parasitics are estimated. The results are in cts-2.
