# floorplan_bad.def

A hand-written floorplan with known faults, kept so that scripts/check_floorplan.py is seen to fail.
The flow target flow-check-bad runs the check on it and passes only when the check fails.

| Fault | Check that must flag it |
|---|---|
| Square core (rows spanning 108 x 108 um) | outline:aspect |
| Two banks and one store, with no power grid and no cells | macros:count, grid:layers, grid:supply_pins, outline:utilization |
| u_bank_0 and u_bank_1 overlap, both R0, and reach below the core | macros:overlap, macros:mirrored_pairs, macros:placed |
| u_box_store is not on the north edge | macros:stores |
| Rows run through the banks' keep-out | macros:halo |
| rpn_tdata[0] is on the east edge | pins:sides |
| pool_tdata[0] is on M9 | pins:layers |
