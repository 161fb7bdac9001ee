# power_tables_bad

A hand-written clock map, kept so that scripts/clock_power_tables.py is seen to stop on data it
cannot join. The map names one register of the power_report_bad runs and one clock gate that no
power run has. The target power-tables-bad in scripts/checks.mk runs the script twice and passes
only when both runs fail and name the fault.

| Run | Map and folders given | Fault | Line that must flag it |
|---|---|---|---|
| 1 | this map; workload, workload, idle_complete of power_report_bad | the gate is in no power table | clock_power_tables: 1 clock instances missing from the full power table |
| 2 | this map; workload, partial, idle_complete of power_report_bad | partial has no activity/activity.tcl | clock_power_tables: .../partial/activity/activity.tcl unreadable |
