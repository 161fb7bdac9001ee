.. ----------------------------------------------------------------------------
.. cts_2.rst    clock tree balanced by measurement
.. ----------------------------------------------------------------------------

=========================================
cts-2: clock tree balanced by measurement
=========================================

The tree of cts-1 was built again from the same placement with the changes
described there. The tree builder now gives every sink of a net the same
latency, and ``clock_post.tcl`` delays each unit gate and each free register
until its registers arrive at the median register arrival of their clock.
The hold margin of the repair was lowered from 20 to 5 ps, because the routed
database gets an extracted ECO.

The balancing passes reported:

.. code-block:: text

   clock: clk median register arrival 547.2 ps, 11414 registers, 579 sinks, 353 delay buffers
   clock: ring_clk median register arrival 219.1 ps, 802 registers, 59 sinks, 12 delay buffers
   clock: clk median register arrival 538.9 ps, 11414 registers, 579 sinks, 56 delay buffers
   clock: ring_clk median register arrival 218.7 ps, 802 registers, 59 sinks, 0 delay buffers

Repair then ran as follows. The stage took 1106 s, of which 694 s went to
``repair_timing``:

.. code-block:: text

   [INFO RSZ-0094] Found 543 endpoints with setup violations.
        0* | ... |  -86.922 |    -1311.6 |    -6719.9 |    543 | u_sample_gen.u_gate_coordinate.u_icg/ENA
     final | ... |    0.096 |        0.0 |        0.0 |      0 | u_lerp_slot_0.g_lane\[2\].vertical_product\[17\]$_DFF
   [INFO RSZ-0046] Found 4178 endpoints with hold violations.
        0 | ... | -89.394 | -45962.266 | u_topk_sorter.g_group[3].g_entry[13].below_tag[1]$_DFFE_PP_/SI
    final | ... |   5.001 |      0.000 | u_nms.u_iou.height_a_1[10]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 7633 hold buffers.

The first run of this tree kept the hold margin at 20 ps. Its hold repair
found 11,777 violating ends, most of them scan inputs, and had inserted 4,970
buffers at -61.6 ps when it was stopped. Before any repair, 1,387 scan inputs
of 12,216 missed hold at 0 ps, and another 7,490 lay between 0 and 20 ps.

Figures
=======

Both final databases were reloaded and timed with placement parasitics, the
clock wires at the M5 resistance and both corners loaded, the same way for
each. Clock arrivals are at the slow corner. The cts-1 arrivals differ from
those in its diagnosis, which were taken on a rebuilt copy of its tree before
repair.

.. table:: cts-1 against cts-2

   ==================================  ============  ============
   Figure                              cts-1         cts-2
   ==================================  ============  ============
   Register clock arrival, clk (ps)    497 to 641    517 to 601
   Same, 5th to 95th percentile (ps)   525 to 611    525 to 578
   Register clock arrival, ring (ps)   280 to 296    208 to 273
   SRAM clock pins (ps)                470 to 645    447 to 555
   Setup ends failing before repair    855           543
   Setup WNS after repair (ps)         -35.9         -1.1
   Setup TNS after repair (ps)         -326          -2.7
   Setup ends failing after repair     31            4
   Hold WNS after repair (ps)          -109.2        +4.7
   Hold ends failing after repair      723           0
   Hold buffers                        13,594        7,633
   Delay buffers in the tree           135           421
   Cell area (um2)                     14,142        13,716
   Stage time (s)                      1849          1106
   ==================================  ============  ============

The SRAM clock pins now sit on core_clk leaf nets and arrive up to 100 ps
ahead of the registers, which helps the 58 ps hold of their inputs. The
insertion delay at the slow corner is about 550 ps, of which about 200 ps lie
before the root gate. The four ends that still miss setup by up to 1.1 ps are
products of the lerp slots and are left to the repair after global routing.
