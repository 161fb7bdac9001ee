.. ----------------------------------------------------------------------------
.. signoff_10.rst    layout of release 1.2's RTL with the timing changes
.. ----------------------------------------------------------------------------

===================================================================
signoff-10: the layout of release 1.2's RTL with the timing changes
===================================================================

What was run
============

signoff-10 builds the layout of the RTL of commit ff2c884, which adds to
signoff-9's the registered box extents of the sample generator and the ICGx2
gates of the bank SRAM clocks (record ``signoff_9.rst``, section 5), with the
flow of commit 132539c, whose ECO repairs hold on the routed wires.
``make signoff`` ran in a clean clone with an empty HOME and a build folder
of its own, on the machine of signoff-9. A first start at commit 8825d16 was
stopped in its clock stage when the ICGx2 change came, and the run started
again from synthesis at 22:42.

1. Stages up to the global route
================================

.. table:: Stage times (stamps of the build) and figures

   ============  ========  =======  ==============================================================
   Stage         Time (s)  Peak     Figures
   ============  ========  =======  ==============================================================
   synthesis          180  0.5 GB   86,494 cells, 11,752 flops, 304 ICGx1 and 8 ICGx2 (synthesis
                                    report)
   floorplan           28  0.9 GB   die 263.088 x 133.920 um
   grid                 9  0.6 GB
   placement          286  1.7 GB   design area 18,215 um2, 54% utilization
   ============  ========  =======  ==============================================================

On the placed database with placement parasitics and ideal clocks (a
session of its own), the operand registers of the sample generator have
536.7 ps of setup slack (signoff-9: -20.7 ps on its global route). The new
extent registers read -27.7 ps there, on the path from
``u_proposal_seq.proposal_box`` through the compare and subtract. They are
clocked through the command gate, whose registers in signoff-9 took their
clock late (``command_box[32]`` at 598.8 ps against a clock mean of
554.3 ps on the extracted route), so the clock tree may give this path time
back. It is read again at the clock stage.
