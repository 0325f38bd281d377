#!/usr/bin/env python3
"""Idle power of the slice against its sustained-workload power, from two sign-off reports."""
import json
import sys


def power_of(path):
    with open(path) as handle:
        report = json.load(handle)
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise ValueError(f"{path} has no power check")
    figure = report.get("figures", {}).get("power_mw")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)) or figure <= 0:
        raise ValueError(f"{path} has no power figure")
    return float(figure), power.get("status", "?")


def main():
    if len(sys.argv) != 4:
        print("idle-power: FAIL, usage: idle_power.py IDLE_REPORT WORKLOAD_REPORT LIMIT_PCT")
        return 1
    idle_report, workload_report, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
    try:
        idle, idle_status = power_of(idle_report)
        workload, workload_status = power_of(workload_report)
    except (OSError, ValueError) as error:
        print(f"idle-power: FAIL, {error}")
        return 1
    ratio = 100.0 * idle / workload
    verdict = "PASS" if ratio <= limit else "FAIL"
    print(f"idle-power: idle {idle:.3f} mW ({idle_status}), workload {workload:.3f} mW ({workload_status})")
    print(f"idle-power: {verdict} {ratio:.1f}% of the workload's power (limit {limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
