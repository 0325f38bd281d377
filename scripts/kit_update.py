#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

RAISE = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.10, 5: 1.06, 6: 1.06, 7: 1.06}
SUPPLY_RESISTANCE = (("M8", "8.4e-3"), ("M9", "8.9e-3"))

NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")
TABLE_KINDS = ("RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER")


class KitError(Exception):
    pass


def scaled(text, factor):
    value = float(text)
    return text if value == 0.0 else format(value * factor, ".9g")


# EXTRACTION RULES
# A row is a spacing, the coupling and the fringe capacitance per unit length, and the resistance.
# RESOVER rows are two spacings, a third figure that is only their sum in the last row, and the
# resistance, so those tables hold no capacitance and are copied unchanged.
def raise_rules(lines, factors):
    out = []
    layer = kind = None
    rows_left = None
    raised_tables = set()
    for number, line in enumerate(lines, 1):
        fields = line.split()

        def fail(reason):
            raise KitError(f"line {number}: {reason}: '{line.strip()}'")

        if rows_left is not None:
            if fields == ["END", "DIST"]:
                if rows_left:
                    fail(f"{rows_left} rows short of the DIST count")
                rows_left = None
            elif len(fields) == 4 and all(NUMBER.fullmatch(field) for field in fields):
                if rows_left == 0:
                    fail("more rows than the DIST count")
                rows_left -= 1
                factor = factors.get(layer, 1.0)
                if kind != "RESOVER" and factor != 1.0:
                    fields[1] = scaled(fields[1], factor)
                    fields[2] = scaled(fields[2], factor)
                    line = " ".join(fields)
                    raised_tables.add(layer)
            else:
                fail("not a table row")
            out.append(line)
            continue

        text = " ".join(fields)
        if not fields or (number == 1 and text == "Extraction Rules for OpenRCX"):
            pass
        elif re.fullmatch(r"DIAGMODEL (ON|OFF)", text):
            pass
        elif re.fullmatch(r"(LayerCount|DensityModel|END DensityModel) \d+", text):
            pass
        elif fields[0] == "DensityRate" and len(fields) > 1 and all(NUMBER.fullmatch(field) for field in fields[1:]):
            pass
        elif match := re.fullmatch(r"Metal (\d+) (\w+)", text):
            if match[2] not in TABLE_KINDS:
                fail("unknown table kind")
            layer, kind = int(match[1]), match[2]
        elif match := re.fullmatch(r"WIDTH Table (\d+) entries:(.*)", text):
            widths = match[2].split()
            if len(widths) != int(match[1]) or not all(NUMBER.fullmatch(width) for width in widths):
                fail("width list differs from its count")
        elif match := re.fullmatch(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)", text):
            if (int(match[1]), match[2]) != (layer, kind):
                fail(f"table outside its own section (Metal {layer} {kind})")
        elif match := re.fullmatch(r"Metal (\d+) OVER (\d+) UNDER (\d+)", text):
            if (int(match[1]), "OVERUNDER") != (layer, kind):
                fail(f"table outside its own section (Metal {layer} {kind})")
        elif match := re.fullmatch(r"DIST count (\d+) width (\S+)", text):
            if layer is None or not NUMBER.fullmatch(match[2]):
                fail("DIST block outside a table")
            rows_left = int(match[1])
        else:
            fail("unparsed line")
        out.append(line)

    if rows_left is not None:
        raise KitError("file ends inside a DIST block")
    missing = sorted(layer for layer, factor in factors.items() if factor != 1.0 and layer not in raised_tables)
    if missing:
        raise KitError(f"no capacitance tables for metal {', '.join(map(str, missing))}")
    return out


# ROUTER LAYER RC
# Signal and clock wire figures are means over several layers. In the frozen layout about two
# thirds of both the signal and the clock wire length lies on M2 to M4, so both take the larger
# raise of the routing layers, which overstates the rest by under 4%. The clock tree stage
# estimates with M5's own figure (set_wire_rc -clock -layer M5), which is raised by M5's factor.
def raise_layer_rc(lines, factors):
    wire_factor = max(factors.get(layer, 1.0) for layer in range(2, 8))
    out = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        target = fields[1:3] if fields[1:2] in (["-layer"], ["-via"]) else fields[1:2]
        options = fields[1 + len(target):]
        figures = dict(zip(options[::2], options[1::2]))
        factor = None
        if len(options) % 2 or not all(NUMBER.fullmatch(value) for value in figures.values()):
            pass
        elif fields[0] == "set_layer_rc" and target[0] == "-layer" and set(figures) == {"-resistance", "-capacitance"}:
            if match := re.fullmatch(r"M(\d+)", target[1]):
                factor = factors.get(int(match[1]), 1.0)
        elif fields[0] == "set_layer_rc" and target[0] == "-via" and set(figures) == {"-resistance"}:
            factor = 1.0
        elif fields[0] == "set_wire_rc" and target[0] in ("-signal", "-clock") \
                and set(figures) == {"-resistance", "-capacitance"}:
            factor = wire_factor
        if factor is None:
            raise KitError(f"setRC line {number}: unparsed line: '{line.strip()}'")
        if "-capacitance" in figures:
            figures["-capacitance"] = scaled(figures["-capacitance"], factor)
        out.append(" ".join([fields[0], *target, *(f"{option} {value}" for option, value in figures.items())]))

    for layer, resistance in SUPPLY_RESISTANCE:
        out.append(f"set_layer_rc -layer {layer} -resistance {resistance}")
    return out


def main():
    parser = argparse.ArgumentParser(description="Raise the kit's wire capacitance for the late kit update.")
    parser.add_argument("platform_dir")
    parser.add_argument("out_dir")
    parser.add_argument("--factor", action="append", default=[], metavar="LAYER=FACTOR",
                        help="replace the raise of one metal layer")
    arguments = parser.parse_args()

    factors = dict(RAISE)
    for item in arguments.factor:
        layer, _, factor = item.partition("=")
        factors[int(layer)] = float(factor)

    platform = Path(arguments.platform_dir)
    out_dir = Path(arguments.out_dir)
    rules_path = platform / "rcx_patterns.rules"
    set_rc_path = platform / "setRC.tcl"
    try:
        rules = raise_rules(rules_path.read_text().split("\n"), factors)
        layer_rc = raise_layer_rc(set_rc_path.read_text().split("\n"), factors)
    except OSError as error:
        sys.exit(f"kit-update: cannot read {error.filename} ({error.strerror})")
    except KitError as error:
        sys.exit(f"kit-update: {error}")

    # OUTPUT
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "rcx_raised.rules").write_text("\n".join(rules))
    raises = ", ".join(f"M{layer} x{factor:g}" for layer, factor in sorted(factors.items()) if factor != 1.0)
    header = [f"# {set_rc_path} with the capacitance raised: {raises}"]
    (out_dir / "layer_rc.tcl").write_text("\n".join(header + layer_rc) + "\n")
    print(f"kit-update: {out_dir}/rcx_raised.rules and layer_rc.tcl from {platform} ({raises})")


if __name__ == "__main__":
    main()
