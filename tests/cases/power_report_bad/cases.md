# power_report_bad

Hand-written power runs, kept so that scripts/power_report.py is seen to stop on a run it cannot read.
Each folder has the layout of a `signoff run --only power --out` folder: report.json, power/instances.tsv
and activity/activity.tcl. The figures are made up, and the instance tables add up to each report's
power_mw with the [power.macro_mw] estimate of the one macro. The target power-report-bad in
scripts/checks.mk runs the script twice and passes only when both runs exit with status 2 and name
the fault.

| Run | Folders given | Fault | Line that must flag it |
|---|---|---|---|
| 1 | workload, partial, idle | idle has no power/instances.tsv | ERROR .../idle/power/instances.tsv unreadable |
| 2 | workload, partial, idle_complete | partial has no activity/activity.tcl | ERROR .../partial/activity/activity.tcl unreadable ...; the activity per pin is not accessible |

The first run's report must be marked INCOMPLETE and hold no power table. The second run's report must
say that the activity is not available and hold no toggle counts.
