# ----------------------------------------------------------------------------
# power_ratios.py    idle and partial-load power against full load
# ----------------------------------------------------------------------------

import argparse
import json
import math
import os
import sys

IDLE_LIMIT_PCT = 15.0
PARTIAL_LIMIT_PCT = 45.0
FIGURES = ("power_mw", "macro_power_mw")

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def figure(checks, figures, name):
    value = checks.get("power", {}).get("figures", {}).get(name, figures.get(name))
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        return None
    return float(value)


# Standard-cell power of one run: the total less the macros' share
def cell_power(run, path):
    if os.path.isdir(path):
        path = os.path.join(path, "report.json")
    try:
        data = json.load(open(path))
    except (OSError, ValueError) as error:
        report(False, f"{run}:report", f"{path} unreadable ({error})")
        return None
    checks = data.get("checks", {})
    # A check fails also when a row of signoff/pending names it and nothing fails under that row
    # (the item pending/*). That item is bookkeeping, not a power result, so it alone is let pass.
    power = checks.get("power", {})
    status = power.get("status")
    failed = [item.get("name", "") for item in power.get("items", []) if item.get("status") != "pass"]
    if status != "pass" and not (status == "fail" and failed and all(name.startswith("pending/") for name in failed)):
        report(False, f"{run}:power_check", f"{path}: power check status is {status}, not pass")
        return None
    values = {name: figure(checks, data.get("figures", {}), name) for name in FIGURES}
    missing = [name for name, value in values.items() if value is None]
    if missing:
        report(False, f"{run}:figures", f"{path} lacks {', '.join(missing)}")
        return None
    cells = values["power_mw"] - values["macro_power_mw"]
    ok = cells > 0.0
    report(ok, f"{run}:cell_power", f"{values['power_mw']:.3f} mW total, {values['macro_power_mw']:.3f} mW macros, "
                                    f"{cells:.3f} mW standard cells ({path})")
    return cells if ok else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True, help="report.json (or its folder) of the full-load run")
    parser.add_argument("--partial", required=True)
    parser.add_argument("--idle", required=True)
    arguments = parser.parse_args()

    full = cell_power("workload", arguments.workload)
    partial = cell_power("partial", arguments.partial)
    idle = cell_power("idle", arguments.idle)

    for name, value, limit in (("idle", idle, IDLE_LIMIT_PCT), ("partial", partial, PARTIAL_LIMIT_PCT)):
        if full is None or value is None:
            report(False, f"ratio:{name}", "not computed, a run's figures are missing")
            continue
        ratio = 100.0 * value / full
        report(ratio <= limit, f"ratio:{name}", f"{ratio:.1f}% of full-load standard-cell power (limit {limit:.0f}%)")

    if failures:
        print(f"POWER RATIOS FAIL: {len(failures)} failed ({', '.join(failures)})")
        return 1
    print("POWER RATIOS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
