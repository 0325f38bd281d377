#!/usr/bin/env python3
import json
import sys


def power_of(path):
    with open(path) as handle:
        report = json.load(handle)
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise ValueError(f"{path} has no power check")
    figures = report.get("figures", {})
    values = {}
    for name in ("power_mw", "macro_power_mw", "pad_power_mw"):
        value = figures.get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)):
            raise ValueError(f"{path} has no figure {name}")
        values[name] = float(value)

    # The target counts standard cells only, so the macros' and pads' share comes off.
    cells = values["power_mw"] - values["macro_power_mw"] - values["pad_power_mw"]
    if cells <= 0:
        raise ValueError(f"{path} gives no standard-cell power")
    return cells, values["power_mw"], power.get("status", "?")


def main():
    if len(sys.argv) != 4:
        print("idle-power: FAIL, usage: idle_power.py IDLE_REPORT WORKLOAD_REPORT LIMIT_PCT")
        return 1
    idle_report, workload_report, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
    try:
        idle, idle_total, idle_status = power_of(idle_report)
        workload, workload_total, workload_status = power_of(workload_report)
    except (OSError, ValueError) as error:
        print(f"idle-power: FAIL, {error}")
        return 1
    ratio = 100.0 * idle / workload
    verdict = "PASS" if ratio <= limit else "FAIL"
    print(f"idle-power: idle {idle:.3f} mW of standard cells ({idle_total:.3f} mW in all, check {idle_status})")
    print(f"idle-power: workload {workload:.3f} mW of standard cells ({workload_total:.3f} mW in all, check {workload_status})")
    print(f"idle-power: {verdict} {ratio:.1f}% of the workload's standard-cell power (limit {limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
