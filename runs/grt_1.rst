.. ----------------------------------------------------------------------------
.. grt_1.rst    routing of the first clock tree, stopped
.. ----------------------------------------------------------------------------

==============================================
grt-1: routing of the cts-1 tree, stopped
==============================================

The database of cts-1 was routed in a copy of its folder, as a fallback
while the clock tree was rebuilt (cts-2). The repair at global route was
skipped after a first attempt had spent 20 minutes at -48 ps:

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |   WNS   |  StTNS  |  EnTNS   | Viol
    560*|       2 |     217 |       98 |      5 |  97 | +0.1% | -48.638 | -2830.2 | -18418.3 |  848

Global routing then had no overflow, with M2 and M3 at 34% and 35% of their
resources and M4 to M7 at 9 to 13%:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              763702        261399           34.23%             0 /  0 /  0
   M3             1036760        366036           35.31%             0 /  0 /  0
   M4              799215        100386           12.56%             0 /  0 /  0

Pin access took 772 s in global routing and again in detailed routing. The
first detailed-routing pass reached half of the die in 28 minutes with 4,597
violations open and 25.7 GB of memory:

.. code-block:: text

   Completing 50% with 4597 violations.
   elapsed time = 00:28:13, memory = 25720.14 (MB).

The run was stopped there. cts-2 had meanwhile met setup and hold at the
clock-tree stage, while cts-1 still missed hold by 130 ps at the box store,
whose clock pin hung on a delay-buffer net ahead of the gates. A second
detailed route of the same size would not have fitted beside it in the 47 GB
of the machine. No DRC count or routed timing exists for this run.
