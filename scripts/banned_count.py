#!/usr/bin/env python3
import re
import sys

SHOWN = 8
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify"}


def def_instances(source):
    inside = False
    for line in source:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside and (match := re.match(r"\s*-\s+(\S+)\s+(\S+)", line)):
            yield match[1], match[2]


# An instance statement opens with its master and its name, an escaped name running to the next
# blank. Comments and attributes are dropped first.
def verilog_instances(source):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", source.read(), flags=re.S)
    if not re.search(r"\bmodule\b", text):
        raise ValueError("no module")
    for statement in text.split(";"):
        match = re.match(r"\s*(?:endmodule\s+)?([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^]]*\]\s*)?\(",
                         statement, flags=re.S)
        if match and match[1] not in KEYWORDS:
            yield match[2], match[1]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: banned_count.py NETLIST.v|LAYOUT.def BANNED_LIST")
    path, banned_path = sys.argv[1], sys.argv[2]

    # BANNED LIST
    try:
        with open(banned_path) as source:
            banned = {line.strip() for line in source if line.strip()}
    except OSError as error:
        print(f"banned-count: FAIL, cannot read the banned list {banned_path} ({error.strerror})")
        sys.exit(1)
    if not banned:
        print(f"banned-count: FAIL, the banned list {banned_path} is empty")
        sys.exit(1)

    # INSTANCES
    found = []
    total = 0
    try:
        with open(path) as source:
            instances = def_instances(source) if path.endswith(".def") else verilog_instances(source)
            for name, master in instances:
                total += 1
                if master in banned:
                    found.append((name, master))
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"banned-count: FAIL, cannot read {path} ({getattr(error, 'strerror', None) or error})")
        sys.exit(1)
    if total == 0:
        print(f"banned-count: FAIL, no instances in {path}")
        sys.exit(1)

    # REPORT
    masters = {}
    for _, master in found:
        masters[master] = masters.get(master, 0) + 1
    for master, count in sorted(masters.items(), key=lambda item: -item[1])[:SHOWN]:
        print(f"banned-count: {count:7,} {master}")
    for name, master in found[:SHOWN]:
        print(f"banned-count: {name} ({master})")
    if found:
        print(f"banned-count: FAIL {len(found)} banned instances of {total:,} in {path}, "
              f"{len(masters)} banned masters")
        sys.exit(1)
    print(f"banned-count: PASS 0 banned instances of {total:,} in {path} ({len(banned)} banned masters)")


if __name__ == "__main__":
    main()
