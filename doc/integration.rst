.. ----------------------------------------------------------------------------
.. integration.rst    chip integration notes for erigeron_roi
.. ----------------------------------------------------------------------------

================================
Erigeron-ROI integration notes
================================

1. Block in the chip
====================

``erigeron_roi`` is delivered to the SoC as one hard macro on ASAP7. It is
placed between the RPN head on its west side and the second-stage head on its
east side. Its function, clocks and floorplan are given in the Erigeron-ROI
block specification, and its ports, registers and stream rules in the
Erigeron-ROI interface description. These notes give what the chip needs in
order to place, connect, time, power, test and configure the block.

Every figure names the layout run that made it, as recorded in the
Erigeron-ROI layout runs, or refers to the release run. The release run is
``make signoff`` from a clean checkout. It builds the layout through the
final database, writes the hand-off views, runs the whole sign-off and then
writes the power report. Release 1.1's layout is signed off by run
signoff-7, and the open items are listed in section 10.

2. Hand-off views
=================

``make flow-views`` writes every view from the flow's final database into
``build/flow/views``, each kind in an OpenROAD session of its own, and then
reads the views back. The target fails when a view cannot be written or a
read-back check fails, and ``make signoff`` builds it first. The small views
are committed under ``views/`` and must equal those built. The table lists
each view and the read-back that it passes, as given in the Erigeron-ROI
hand-off views, sections 1 and 8.

.. table:: Hand-off views

   +--------------+------------------------------------+-----------+-------------------------------------------------+
   | View         | File                               | Committed | Read back                                       |
   +==============+====================================+===========+=================================================+
   | Layout       | ``erigeron_roi.gds``               | no        | KLayout reads one top cell within the LEF's     |
   |              |                                    |           | size, with no empty cell but the two memory     |
   |              |                                    |           | macros.                                         |
   +--------------+------------------------------------+-----------+-------------------------------------------------+
   | Abstract     | ``erigeron_roi.lef``               | yes       | OpenDB compares it with the pin table and the   |
   |              |                                    |           | database (size, port shapes, supply shapes),    |
   |              |                                    |           | and every obstruction keeps the layer's spacing |
   |              |                                    |           | from every pin.                                 |
   +--------------+------------------------------------+-----------+-------------------------------------------------+
   | Timing model | ``erigeron_roi_slow.lib``,         | yes       | Supply ``pg_pin`` groups and pins match the     |
   |              | ``_typical.lib``, ``_fast.lib``    |           | LEF. OpenROAD and OpenSTA each link a generated |
   |              |                                    |           | top at the three corners and time one input and |
   |              |                                    |           | one output path with equal slack.               |
   +--------------+------------------------------------+-----------+-------------------------------------------------+
   | Netlist      | ``erigeron_roi.v``                 | no        | Read by a fresh OpenSTA with the SPEF files and |
   |              |                                    |           | each SDC, without a message.                    |
   +--------------+------------------------------------+-----------+-------------------------------------------------+
   | Parasitics   | ``erigeron_roi_slow.spef``,        | no        | Read in the same session as the netlist.        |
   |              | ``_typical.spef``, ``_fast.spef``  |           |                                                 |
   +--------------+------------------------------------+-----------+-------------------------------------------------+
   | Constraints  | ``erigeron_roi_func.sdc``,         | yes       | Names no helper, file or variable. Worst setup  |
   |              | ``erigeron_roi_shift.sdc``         |           | and hold slack at each corner lie within 1 ps   |
   |              |                                    |           | of those of the mode's own SDC.                 |
   +--------------+------------------------------------+-----------+-------------------------------------------------+
   | Pin table    | ``erigeron_roi_pins.csv``          | yes       | Same ports as the LEF, with the same direction, |
   |              |                                    |           | edge, order, layer and exact centre. The check  |
   |              |                                    |           | must fail on a copy with one pin moved by one   |
   |              |                                    |           | M4 track, in every run of the target.           |
   +--------------+------------------------------------+-----------+-------------------------------------------------+

The kit has no layout for the two memory macros. They are empty cells in the
GDS, and their layouts must be added to the chip GDS. The timing models cover
the ``func`` mode only and hold no power data. Shift timing at the chip is
taken from ``erigeron_roi_shift.sdc`` on the netlist. The three SPEF files
hold the same extraction, since the platform has one set of extraction rules.

The committed views were written from the final database of signoff-7 (RTL
and flow of commit b046967, committed with the views at f44aee7), and every
read-back check above passed there. They belong to release 1.1 and its
recorded run signoff-7, whose ``rebuilt`` check compares them with the build.

3. Pins
=======

3.1 Pin table
-------------

The pin order is committed as ``views/erigeron_roi_pins.csv``. It is written
from the database by ``scripts/pin_order.py`` and holds one row for each bit
of each signal port, with the columns ``port``, ``interface``, ``direction``,
``clock``, ``edge``, ``order``, ``layer``, ``x_um`` and ``y_um``. The columns
are defined in the hand-off views, section 7. On the west and east edges the
order counts from the north end. The supply pins are not in the table, because
``VDD`` and ``VSS`` are the M9 straps of the grid and are given in the LEF.

3.2 Placement by edge
---------------------

The summaries below are taken from the pin table of the committed views
(``views/erigeron_roi_pins.csv``), which the views stage writes from the final
database. Pins are placed at the floorplan and do not move in later stages,
and coordinates are read from that table.

The first table gives the groups in their order along each edge.

.. table:: Pin order by group

   ======  =========  ==============================================================  =====  ====  ============
   Edge    Order      Ports                                                           Count  Dir   Clock
   ======  =========  ==============================================================  =====  ====  ============
   W       1-67       ``rpn_tdata[0]`` to ``[63]``, ``rpn_tvalid``, ``rpn_tuser``,    67     in    ``clk``
                      ``rpn_tlast``
   W       68         ``rpn_tready``                                                  1      out   ``clk``
   W       69         ``clk``                                                         1      in    ``clk``
   W       70         ``rst_n``                                                       1      in    none
   W       71-86      ``scan_en``, ``scan_in[0]`` to ``[14]``                         16     in    ``clk``
   W       87         ``ring_clk``                                                    1      in    ``ring_clk``
   W       88         ``ring_rst_n``                                                  1      in    none
   W       89-97      ``ring_in_valid``, ``ring_in_data[0]`` to ``[7]``               9      in    ``ring_clk``
   W       98         ``scan_in[15]``                                                 1      in    ``ring_clk``
   W       99-234     ``fill_tdata[0]`` to ``[127]``, ``fill_tvalid``,                136    in    ``clk``
                      ``fill_tuser[0]`` to ``[5]``, ``fill_tlast``
   W       235        ``fill_tready``                                                 1      out   ``clk``
   E       1-67       ``pool_tdata[0]`` to ``[63]``, ``pool_tvalid``,                 67     out   ``clk``
                      ``pool_tuser``, ``pool_tlast``
   E       68         ``pool_tready``                                                 1      in    ``clk``
   E       69-77      ``ring_out_valid``, ``ring_out_data[0]`` to ``[7]``             9      out   ``ring_clk``
   E       78-92      ``scan_out[0]`` to ``[14]``                                     15     out   ``clk``
   E       93         ``scan_out[15]``                                                1      out   ``ring_clk``
   ======  =========  ==============================================================  =====  ====  ============

The second table counts the pins by interface and edge. The north and south
edges carry no pin.

.. table:: Pins by interface and edge

   ===========  ========  =========  ========  =========  =====  =====
   Interface    West in   West out   East in   East out   Total  Layer
   ===========  ========  =========  ========  =========  =====  =====
   ``rpn_``     67        1          0         0          68     M4
   ``fill_``    136       1          0         0          137    M4
   ``pool_``    0         0          1         67         68     M4
   ``ring_``    11        0          0         9          20     M4
   ``scan_``    17        0          0         16         33     M4
   ``clk``      1         0          0         0          1      M4
   ``rst_``     1         0          0         0          1      M4
   Total        233       2          1         92         328    M4
   ===========  ========  =========  ========  =========  =====  =====

Each pin is an M4 shape of 0.192 x 0.024 um at the die edge, centred on an M4
track. The pins of one span are spread evenly over it. The 86 pins of the
north half of the west edge lie about 0.76 um apart, the 149 pins of its south
half about 0.44 um apart, and the 93 east pins about 1.40 um apart.

4. Clocks and resets
====================

4.1 Clocks
----------

Periods, uncertainty and the corner of the core clock are given in the
specification, section 4. ``clk`` and ``ring_clk`` are asynchronous, and
neither needs a phase relation to the other (section 7). Either clock may
stop while the other runs. A pending copy or status change then completes
once both run.

The chip's tree must drive each clock pin early by the block's insertion delay, so that the mean
register arrival inside the block lines up with the registers of the
neighbouring blocks. The table gives the insertion delay of the release layout. The figure for
the chip is the one in the Liberty models of the release run, which are
written with propagated clocks.

.. table:: Clock insertion delay at SS

   ============  =========  =============================  ===================================  ==========
   Clock         Registers  Mean (min to max)              Parasitics                           Run
   ============  =========  =============================  ===================================  ==========
   ``clk``       10,926     545.7 ps (461.9 to 652.7)      global route, clock stage            signoff-7
   ``clk``       10,926     543.9 ps (range not recorded)  extracted, ECO stage before repair   signoff-7
   ``ring_clk``  803        222.8 ps (150.5 to 252.2)      global route, clock stage            signoff-7
   ``ring_clk``  803        224.6 ps (range not recorded)  extracted, ECO stage before repair   signoff-7
   ============  =========  =============================  ===================================  ==========

The extracted means lie within 1% of the global-route estimate on which the
clocks were balanced.

4.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Each pin is an asynchronous, active-low input that enters a
two-stage synchronizer on its own clock (``u_reset_sync_core``,
``u_reset_sync_ring``). Inside, every flop takes the reset synchronously
(specification, section 4), and the clock of a domain must therefore run
while its reset is low. Since both resets are synchronized inside, the chip
may drive them from any domain. The SDC bounds the path from each reset pin to
its synchronizer at 1000 ps and checks no hold on it. The table gives the
sequence of each reset.

.. table:: Reset sequences

   +------+-----------------------------------------------+-----------------------------------------------+
   | Step | ``rst_n``                                     | ``ring_rst_n``                                |
   +======+===============================================+===============================================+
   | 1    | Pull ``rst_n`` low with ``clk`` running.      | Pull ``ring_rst_n`` low with ``ring_clk``     |
   |      |                                               | running and the ring idle                     |
   |      |                                               | (``ring_in_valid`` low).                      |
   +------+-----------------------------------------------+-----------------------------------------------+
   | 2    | Hold it low for at least 4 ``clk`` cycles.    | Hold it low for at least 4 ``ring_clk``       |
   |      | From the fifth cycle on, ``rpn_tready``,      | cycles. The ring carries no byte.             |
   |      | ``fill_tready`` and ``pool_tvalid`` are low   |                                               |
   |      | and no stream transfer takes place.           |                                               |
   +------+-----------------------------------------------+-----------------------------------------------+
   | 3    | Release ``rst_n`` at any time, but at         | Release ``ring_rst_n`` at any time. The ring  |
   |      | power-up only once ``ring_rst_n`` has been    | stays idle for 4 more ``ring_clk`` cycles.    |
   |      | low for 5 ``ring_clk`` cycles with            |                                               |
   |      | ``ring_clk`` running, all while ``rst_n`` was |                                               |
   |      | also low with ``clk`` running.                |                                               |
   +------+-----------------------------------------------+-----------------------------------------------+
   | 4    | At the first rising edge of ``clk`` with      | The first byte may arrive at the fifth rising |
   |      | ``rst_n`` high, ``rpn_tready``,               | edge of ``ring_clk`` after the release.       |
   |      | ``fill_tready`` and ``pool_tvalid`` are       |                                               |
   |      | still low, so a beat offered then is held.    |                                               |
   +------+-----------------------------------------------+-----------------------------------------------+
   | 5    | The core asks for a copy of the committed     | The working set holds its reset values, and   |
   |      | register set and starts no frame until it     | the committed set keeps its contents. The     |
   |      | arrives. The intakes drop beats until a frame | core keeps running on its shadow set until    |
   |      | start on each stream.                         | the next commit.                              |
   +------+-----------------------------------------------+-----------------------------------------------+

A core reset during which a ring reset acts also empties the refill intake,
as at power-up.

A core reset alone needs no action on the ring once a commit has been taken
since the last ring reset, because the block then copies the committed set
again by itself (section 9). A ring reset returns the working set to its
reset values, and a core reset that follows it before a new commit leaves the
core without frames. The block is therefore configured
again after every ring reset.

4.3 First cycle after a reset
-----------------------------

The testbench checks the ports around each reset as listed in the
Erigeron-ROI testbench, section 4. The table gives what each port shows and
the runs that check it.

.. table:: Ports around a reset

   =========  ==========================================  ================================================  ==============
   Reset      Ports                                       Shown                                             Runs
   =========  ==========================================  ================================================  ==============
   core       ``rpn_tready``, ``fill_tready``,            low in the first cycle after the reset, while     resets, frames
              ``pool_tvalid``                             ``rpn_tvalid``, ``fill_tvalid`` and
                                                          ``pool_tready`` are driven high
   core       every stream port                           no transfer from the fifth cycle of the reset     resets, frames
                                                          to the first cycle after it
   ring       ``ring_in_valid``, ``ring_in_data``         first packet at the fifth ``ring_clk`` edge       resets
                                                          after the release is taken, and reads return
                                                          the reset values
   ring       ``ring_out_valid``                          low while the node is in reset                    none
   =========  ==========================================  ================================================  ==============

5. Port timing
==============

5.1 Reference
-------------

Every port delay in ``constraints/func.sdc`` and ``constraints/shift.sdc`` is
set against the mean clock arrival at the registers of the port's clock. The
sign-off tool's helper ``at_mean_arrival`` resolves the mean to the clock pin
of one register, which becomes the reference pin of each port delay.

The hand-off SDC in ``views/`` is written out resolved. The views session
reads each mode's SDC with the routed database, its parasitics and propagated
clocks at all three corners, so the helper picks one reference register for
every corner, and ``write_sdc`` then writes plain commands with that pin, in ps
and fF. The read-back requires the worst setup and hold slack of the written
SDC to lie within 1 ps of those of the mode's own SDC at each corner.
Sign-off resolves the helper one corner at a time and may pick another
register at a corner, and that choice is not compared with the written one
(hand-off views, sections 6 and 9). The reference pins lie inside the block,
so the written SDC serves timing of this netlist only. At the chip, the block
is timed through its Liberty models.

5.2 Budgets
-----------

The table gives the external delay that each port group allows against its
reference. A maximum input delay is the time after the reference edge by which
the chip delivers the input, and a maximum output delay is the time before the
next reference edge that the chip's own logic needs. A minimum of 0 ps means
that an input may change at the reference edge. Every minimum is 0 ps, but
the resets have no hold check. The driver and load are those of the interface
description, section 2.

.. table:: Port budgets, maximum external delay (ps)

   ======================================================  ============  ==============  ==============
   Ports                                                   Clock         ``func``        ``shift``
   ======================================================  ============  ==============  ==============
   ``rpn_*`` in and out                                    ``clk``       400             4000
   ``fill_*`` in and out                                   ``clk``       450             4000
   ``pool_*`` in and out                                   ``clk``       500             4000
   ``ring_in_*``, ``ring_out_*``                           ``ring_clk``  2250            4000
   ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``      ``clk``       400             4000
   ``scan_in[15]``, ``scan_out[15]``                       ``ring_clk``  2000            4000
   ``rst_n``, ``ring_rst_n``                               none          1000 to the     1000 to the
                                                                         synchronizer    synchronizer
   ======================================================  ============  ==============  ==============

In ``func`` mode the scan enable is held low by case analysis, and its budget
is not timed there.

5.3 Port-register skew
----------------------

The budgets hold only as far as the block's port registers are clocked close
to the mean. Sign-off's ``clocks`` check allows each port register at most
50 ps (5% of the ``clk`` period) from the mean arrival of its clock. The table
gives the figures so far.

.. table:: Port-register skew

   ===========  ====================================  ============================  ============  ==========
   Run          Parasitics and corner                 ``clk``                       ``ring_clk``  Result
   ===========  ====================================  ============================  ============  ==========
   signoff-1    extracted, SS                         72 ps (6 of 596 registers)    -             missed
   signoff-1    extracted, TT                         51.8 ps (2 of 596 registers)  -             missed
   grt-4        global route, SS, flow figure         28.0 ps                       28.4 ps       within
   signoff-2    extracted, every corner               31.6 ps, worst of both        -             within
   signoff-3    extracted, SS / TT / FF               31.0 / 22.5 / 25.0 ps         24.1 ps       within
   signoff-4    extracted, SS / TT                    67.7 / 52.7 ps                -             missed
   signoff-7    extracted, SS / TT / FF               22.6 / 20.2 / 22.8 ps         30.0 ps       within
   ===========  ====================================  ============================  ============  ==========

The flow's figure of grt-4 counts only registers on data-port paths (scan
ports, resets and clocks aside), while sign-off's figure comes from extracted
wires.

5.4 Latency
-----------

The latency limit of 12 cycles, from the bank address register of a bin's
first sample to the east port, is checked on every bin by an RTL assertion and
also measured on the routed netlist by ``make latency-gate``. The bench run
``latency`` is recorded on the RTL, and its port inputs are replayed cycle by
cycle into the netlist in Icarus with the kit's cell models. The check
requires the bank macro pin events, the east-port events and the other output
events of both runs to agree in every cycle, and then measures each bin on the
netlist, from the cycle in which its first sample's address is at the bank
macro pins to the cycle in which its beat first shows on the east port. On the
signoff-2 netlist all 9,390 bins that the assertion checks took 10 cycles,
with 114,562 events equal in both runs, and the ``throughput`` run gave 1,568
bins at 10 cycles. The netlist run starts every flop and memory from a known
state, because unknowns that reconverge in the sample generator would
otherwise reach the bank enables in simulation, so it says nothing of reset
behaviour. ``make latency-gate-bad`` shows that a ``pool_tvalid`` delayed by
one flop fails the check.

6. Power
========

6.1 Figures
-----------

The power figures for the chip come from the power report of the release run,
``build/checks/power_report.rst``. It is written by ``make
power-report-write``, which ``make signoff`` runs after the whole sign-off run.
The three workloads and the limits on the two ratios are those of the
specification, section 7. The report also gives each workload by group (logic,
flops, clock tree, balancing chains, clock gates, hold buffers, tap and fill
cells, and the macros), the gated-flop and SLVT shares, and, when the whole
run's report is present, the static drop and the worst slack.
The ratios are taken over standard cells only, as the specification sets
them. The table gives the figures of the release run signoff-7.

.. table:: Power (signoff-7, TT, bench activity on the routed netlist)

   ====================================  ========================  ========================
   Figure                                Standard cells            Whole block, macros as
                                                                   estimates
   ====================================  ========================  ========================
   Full load (mW)                        15.714                    61.260
   Partial load (mW)                     6.356                     46.559
   Idle (mW)                             0.766                     38.055
   Partial load / full load (%)          40.5 (limit 45)           -
   Idle / full load (%)                  4.9 (limit 15)            -
   ====================================  ========================  ========================

6.2 Supply connection
---------------------

``VDD`` and ``VSS`` enter the block as its M9 straps, which the chip feeds
from bumps above the core. The static drop analysis of sign-off feeds the
grid at the points of ``signoff/power_sources.toml``. That file is written
from the grid by ``flow/bumps.tcl`` (``make flow-bumps``), and ``make
power-sources-check`` requires the committed copy to equal the one that the
grid gives. The table describes the feed points.

.. table:: Bump feed points

   ======  ======  ============  ============  ============================  ===================
   Net     Layer   Bumps         Feed points   Bump pitch, x by y            First bump centre
                                                                             (um)
   ======  ======  ============  ============  ============================  ===================
   VDD     M9      28 (7 x 4)    84            37.029 x 32.400 um            11.42, 10.26
   VSS     M9      28 (7 x 4)    80            37.029 x 32.400 um            29.93, 26.46
   ======  ======  ============  ============  ============================  ===================

The ``VSS`` bumps sit half a pitch off the ``VDD`` bumps in both directions,
so the rails alternate over the bank array as over the logic. Each bump is a
16 um pad that feeds the two or three M9 straps of its rail under it (5.6 um
apart) at their centre line, which gives 84 points on ``VDD`` and 80 on
``VSS``. The drop of 0.80% on ``VDD`` (5.57 mV) and 0.74% on ``VSS``
(5.15 mV) of signoff-7 rests on bumps at these sites. A chip bump map with
other sites or a larger pitch needs the drop analysis run again.

6.3 Macro estimates
-------------------

Because the kit's SRAMs are fake models, the configuration gives one power
figure for each macro (``[power.macro_mw]`` of the sign-off limits). Sign-off
adds it to the Liberty power of the fake models in the power figures, and to
the drop analysis at the macro's supply pins. Every figure that includes the
macros is therefore an estimate.

.. table:: Macro power estimates

   ========================  =========  ==============  ==============
   Macro                     Instances  Each (mW)       Total (mW)
   ========================  =========  ==============  ==============
   ``fakeram_256x64``        8          4.0             32.0
   ``fakeregfile_64x64``     2          2.0             4.0
   All macros                10         -               36.0
   ========================  =========  ==============  ==============

7. Clock-domain crossings
=========================

Every port belongs to one clock (the ``clock`` column of the pin table), and no
crossing lies at the block boundary. Inside, the ``ring_clk`` domain holds the
ring node and the working and committed register sets, and the core reads them
through a four-phase copy handshake and a toggle handshake for the status
(interface description, section 3.3). The crossings are declared to sign-off
in ``signoff/erigeron_roi.toml`` as listed below. Sign-off's ``crossings``
check passed in signoff-7. It has not yet run on ``u_sync_ring_reset``, which
is not in the RTL of that run.

.. table:: Crossings

   ===============================  ============  ============  ==========================================  ============
   Signal                           From          To            Synchronizer                                Scheme
   ===============================  ============  ============  ==========================================  ============
   ``rst_n``                        pin           ``clk``       ``u_reset_sync_core``, two stages           reset
   ``ring_rst_n``                   pin           ``ring_clk``  ``u_reset_sync_ring``, two stages           reset
   ``ring_copy_request``            ``ring_clk``  ``clk``       ``u_cfg_regs.u_sync_copy_request``          synchronizer
   ``status_acknowledge``           ``ring_clk``  ``clk``       ``u_cfg_regs.u_sync_status_acknowledge``    synchronizer
   ``copy_acknowledge``             ``clk``       ``ring_clk``  ``u_cfg_regs.u_sync_copy_acknowledge``      synchronizer
   ``refresh_request``              ``clk``       ``ring_clk``  ``u_cfg_regs.u_sync_refresh_request``       synchronizer
   ``status_request``               ``clk``       ``ring_clk``  ``u_cfg_regs.u_sync_status_request``        synchronizer
   ``ring_reset_q`` (ring reset)    ``ring_clk``  ``clk``       ``u_cfg_regs.u_sync_ring_reset``            synchronizer
   ``committed`` (register set)     ``ring_clk``  ``clk``       none, stable while the copy handshake is    qualified
                                                                open
   ``status_hold`` (status word)    ``clk``       ``ring_clk``  none, reloaded only once the acknowledge    qualified
                                                                of the previous toggle is seen, also
                                                                across a core reset
   ===============================  ============  ============  ==========================================  ============

Each synchronizer is a two-flop ``roi_sync``. Those on ``ring_clk`` are reset
by the registered ring reset. The three on ``clk`` (``u_sync_copy_request``,
``u_sync_status_acknowledge`` and ``u_sync_ring_reset``) take no reset, and
neither do the status toggle and the copy acknowledge, so that a core reset
leaves both handshakes in flight to complete. They settle to the values that
the ring reset gives the ring node, which is why ``rst_n`` may rise only once
``ring_rst_n`` has acted (section 4.2). ``u_sync_ring_reset`` tells the refill
intake whether a ring reset acts during a core reset. The ring reset also
restarts the status toggle with one transfer whose word is not captured. Both
SDC files bound every path between the two clocks at 1000 ps, without clock
latency, and check no hold on them.

8. Scan
=======

8.1 Chains
----------

The block has 16 scan chains, stitched by the flow after placement, and
together they hold all 11,729 flops of the block. The lengths below are those
of the chain report of signoff-7's clock stage,
``build/flow/reports/asap7/erigeron_roi/base/scan_chains.txt``, and pattern
generation must take the flop order from that report. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``.

.. table:: Scan chains (signoff-7)

   ===============  ============  ===============  =================  ==================  ================
   Chain            Clock         Length (flops)   Input (W order)    Output (E order)    End to end
   ===============  ============  ===============  =================  ==================  ================
   0, 2, 5, 7, 10,  ``clk``       729 each         ``scan_in[n]``     ``scan_out[n]``     inverted
   12                                              (72 + n)           (78 + n)
   1, 3, 4, 6, 8,   ``clk``       728 each         ``scan_in[n]``     ``scan_out[n]``     not inverted
   9, 11, 13, 14                                   (72 + n)           (78 + n)
   15               ``ring_clk``  803              ``scan_in[15]``    ``scan_out[15]``    inverted
                                                   (98)               (93)
   ===============  ============  ===============  =================  ==================  ================

``scan_en`` (west, order 71) is the shift enable of every chain and the test
enable of every clock gate, so all gated clocks run during shift. Each chain
enters and leaves through a ``BUFx2`` port buffer at its pin.

8.2 Inversion
-------------

The ASAP7 scan flop has only an inverted output (``QN``), and each flop's
``QN`` drives the scan input of the next, so every hop inverts. A flop
captures the value at its scan input and shows its complement to the next
flop. The port buffers and the hold buffers on a chain do not invert.
Counting flop k from 0 at ``scan_in`` in a chain of L flops:

- to load the value v into flop k, the bit shifted in for it must be v when
  k is even and the complement of v when k is odd;
- a value c captured in flop k leaves ``scan_out`` as c when L - k is even
  and as its complement when L - k is odd;
- a pattern shifted straight through leaves ``scan_out`` unchanged when L is
  even and inverted when L is odd, which inverts chains 0, 2, 5, 7, 10, 12
  and 15.

A pattern held in a chain therefore alternates in polarity from flop to flop.
``make scan-shift`` (``scripts/scan_shift.sh``) traces the inversions of each
chain from the netlist and shifts a pattern through every chain. It passed on
the final database of the release run signoff-7 (16 chains, 11,729 of 11,729
scan flops shifted).

8.3 Shift mode and chain order
------------------------------

``constraints/shift.sdc`` constrains the ``shift`` mode. It holds ``scan_en``
high by case analysis, runs both clocks at 10 ns, and gives every port 40% of
the period (4000 ps) against the mean arrival of its clock, with the ports of
chain 15 against ``ring_clk``. The two clocks stay asynchronous in this mode,
and no chain crosses between them. No capture mode is constrained, and the
``func`` mode holds ``scan_en`` low.

The chains are first stitched by placed location, in horizontal bands for the
``clk`` chains and one chain for the ``ring_clk`` flops. After the clock tree
is built, each chain keeps its flops and length but is walked again by clock
leaf (the leaves latest clock first in bins of 20 ps and west to east within a
bin, then the flops of each leaf from west to east), so that most hops share
their clock path up to the leaf buffer. The first stage of a synchronizer
stays right ahead of its second stage, and the first and last flop of each
chain are those nearest its clock's mean arrival. In signoff-7 this cut the
hops between clock leaves from 7,670 to 2,141. The flop order therefore
depends on the clock tree, while the lengths do not.

9. Configuration bring-up
=========================

The block is configured over the ring on ``ring_clk``. Each packet is four
bytes (node ``8'h52``, write flag and address, data bits 7:0, data bits 15:8),
and a read comes back in bytes 2 and 3 once the packet has gone round the
ring (interface description, section 3.1). The register map and the legal
values are given in the interface description, sections 3.2 and 3.4. The
reset values form a legal set, but ENABLE resets to 0. No frame is accepted
until a commit with ENABLE set has been copied.

The table gives the sequence after both resets, with the bytes of each packet
in hex.

.. table:: Bring-up sequence

   +------+------------------------+------------------------------------------------------------------+
   | Step | Packet (bytes 0 to 3)  | Action and condition                                             |
   +======+========================+==================================================================+
   | 1    | none                   | Release both resets as in section 4.2. The ring stays idle until |
   |      |                        | the fifth ``ring_clk`` edge after ``ring_rst_n`` rises.          |
   +------+------------------------+------------------------------------------------------------------+
   | 2    | 52, 80 + address,      | Write each working register whose value differs from its reset   |
   |      | data[7:0], data[15:8]  | value (addresses 03 to 0B, 10 to 1B and 20 to 2B). A write takes |
   |      |                        | effect at its byte 3.                                            |
   +------+------------------------+------------------------------------------------------------------+
   | 3    | 52, 80, 01, 00         | Write CONTROL with ENABLE set.                                   |
   +------+------------------------+------------------------------------------------------------------+
   | 4    | 52, 81, 00, 00         | Write COMMIT (any data). COMMIT_PENDING is set from the ring     |
   |      |                        | cycle after byte 3, and every write but one of STATUS is refused |
   |      |                        | until it clears.                                                 |
   +------+------------------------+------------------------------------------------------------------+
   | 5    | 52, 02, 00, 00         | Read STATUS until bit 0 (COMMIT_PENDING) returns 0. The core     |
   |      |                        | takes the copy between frames.                                   |
   +------+------------------------+------------------------------------------------------------------+
   | 6    | 52, 02, 00, 00         | Read STATUS again at least 16 ``ring_clk`` cycles later, since   |
   |      |                        | core status reaches STATUS up to 16 ring cycles late (interface  |
   |      |                        | description, section 5.2). Bit 1 (WRITE_REFUSED) and bit 2       |
   |      |                        | (CONFIG_ERROR) must be 0.                                        |
   +------+------------------------+------------------------------------------------------------------+
   | 7    | 52, 82, 02, 00         | Sent only when WRITE_REFUSED is set, to clear it, after which    |
   |      |                        | the sequence repeats from step 2. When CONFIG_ERROR is set, the  |
   |      |                        | set is corrected and the sequence repeats from step 2.           |
   +------+------------------------+------------------------------------------------------------------+
   | 8    | 52, address, 00, 00    | Read back each register written. A read returns the working set, |
   |      |                        | which equals the committed set once the commit has completed.    |
   +------+------------------------+------------------------------------------------------------------+
   | 9    | none                   | Start the streams. The RPN source and the refill DMA begin with  |
   |      |                        | a frame start (``rpn_tuser``, ``fill_tuser[1]``) and follow the  |
   |      |                        | interface description, sections 4 and 6.                         |
   +------+------------------------+------------------------------------------------------------------+

A later change of configuration repeats steps 2 to 8 while frames run. From
the cycle in which the copy request reaches the core, RPN frame starts are
held until the copy is taken (interface description, section 5.2). The ring
must not be reset while COMMIT_PENDING is set, because the copy in progress
is then undefined. After a core reset alone, the block copies the committed
set again with COMMIT_PENDING set during the handshake. A write sent in that
time is refused and shows as WRITE_REFUSED.

10. Open items
==============

The open items of the block are listed in the section "Closed and open" of the
Erigeron-ROI readme. The views in ``views/`` are those of release 1.1's
layout, run signoff-7, which passed every sign-off check, among them hold,
clock slew (40.8 ps) and port-register skew (22.6 ps), and meets the
partial-load power ratio (section 6.1). Release 1.1 is not tagged. Three
rows of ``signoff/pending`` stand: no uninterrupted ``make signoff`` from a
clean checkout has ended within 5 hours, the ECO route of the changed nets
only has ended clean in one run (signoff-7), and release 1.2's layout is not
signed off. The items of the readme that bear on integration are these:

- The refill intake of release 1.1's RTL, whose layout the views describe,
  loses a refill frame whose start was taken inside a map when a core reset
  comes before its list is loaded. The repaired intake, as given in the
  interface description, sections 5.3, 5.4 and 6, is release 1.2's RTL, and
  its layout is not signed off yet.
- The views stage's own timing of the shift-mode SDC at FF gives hold
  -2.1 ps on three paths from input ports, where sign-off's ``slack`` reads
  +6.4 ps in shift mode. A one-corner session at FF reads the same, so the
  cause is the reference register that each session chooses for the port
  budgets (section 5.1): with the register that sign-off chose, the same
  path reads +13.2 ps (record signoff-8, section 5).
- Clock-gate pins, which sign-off's clock slew does not judge, read up to
  135 ps at SS on the global route.
- The gate-level latency run (section 5.4) has not run on the netlist of
  signoff-7.
- The hand-off SDC holds one reference register per mode (section 5.1).
