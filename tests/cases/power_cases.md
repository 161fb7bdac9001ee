# power_over and power_missing

Hand-written sign-off reports, kept so that scripts/power_ratios.py is seen to fail. Each case holds one
report.json for each bench run (workload, partial, idle), in the layout of a `signoff run --out` folder.
The target power-ratios-bad in scripts/checks.mk runs the script on both and passes only when it fails
on each fault below.

| Case | Fault | Line that must flag it |
|---|---|---|
| power_over | idle cells 4.2 mW against 24.0 mW at full load (17.5%) | FAIL ratio:idle |
| power_over | partial cells 12.0 mW against 24.0 mW (50.0%) | FAIL ratio:partial |
| power_missing | partial report has no macro_power_mw | FAIL partial:figures |
| power_missing | idle report's power check failed | FAIL idle:power_check |
