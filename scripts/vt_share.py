#!/usr/bin/env python3
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of(path):
    with open(path) as source:
        if path.endswith(".def"):
            inside = False
            for line in source:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    return
                elif inside and (match := re.match(r"\s*-\s+\S+\s+(\S+)", line)):
                    yield match[1]
            return
        for line in source:
            if match := re.match(r"\s*(\w+_ASAP7_75t_\w+)\s+\S", line):
                yield match[1]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: vt_share.py NETLIST.v|LAYOUT.def LIMIT_PERCENT")
    path, limit = sys.argv[1], float(sys.argv[2])

    # COUNT
    # Tap, fill and decap cells are all RVT and hold no logic, so they would only dilute the share.
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    other = 0
    try:
        for master in masters_of(path):
            if PHYSICAL.match(master):
                physical += 1
            elif match := CELL.search(master):
                counts[match[1]] += 1
            else:
                other += 1
    except OSError as error:
        print(f"slvt-share: FAIL, cannot read {path} ({error.strerror})")
        sys.exit(1)
    total = sum(counts.values())
    if total == 0:
        print(f"slvt-share: FAIL, no standard cells in {path}")
        sys.exit(1)

    # REPORT
    for vt, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"slvt-share: {name:4} {counts[vt]:7,} {100.0 * counts[vt] / total:5.1f}%")
    print(f"slvt-share: {total:,} standard cells in {path}; {physical:,} tap, fill and decap cells"
          f" and {other} other instances left out")
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"slvt-share: {verdict} {share:.1f}% SLVT ({counts['SL']:,} of {total:,} standard cells, limit {limit:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
