#!/usr/bin/env python3
import re
import sys

SHOWN = 8
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
REGISTER_NAME = re.compile(r"\$_[A-Z]*(DFF|DLATCH)[A-Z0-9_]*_$")
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
            "BEGINEXT"}
PLACEMENT = {"PLACED", "FIXED", "COVER"}


class LayoutError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.rows = []
        self.cells = {}
        self.macros = {}
        self.pins = {}
        self.declared = {}
        self.ended = False


def placement_of(tokens):
    for index, token in enumerate(tokens):
        if token in PLACEMENT and index + 5 < len(tokens) and tokens[index + 1] == "(":
            return f"{token} ( {tokens[index + 2]} {tokens[index + 3]} ) {tokens[index + 5]}"
    return None


# A pin's shapes and its place, port by port, with nothing of its net or direction.
def pin_geometry(tokens):
    geometry = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if keyword in ("PORT", "LAYER", "POLYGON", "VIA") or keyword in PLACEMENT:
                end = index + 2
                while end < len(tokens) and tokens[end] not in ("+", ";"):
                    end += 1
                geometry.append(" ".join(tokens[index + 1:end]))
                index = end
                continue
        index += 1
    return tuple(geometry)


def add_statement(layout, section, tokens):
    if tokens[0] != "-" or len(tokens) < 3:
        raise LayoutError(f"{section} statement '{' '.join(tokens[:6])}' is not understood")
    name = tokens[1]
    if section == "COMPONENTS":
        master = tokens[2]
        if STANDARD.search(master):
            layout.cells[name] = master
        else:
            layout.macros[name] = (master, placement_of(tokens))
    else:
        layout.pins[name] = pin_geometry(tokens)


# DEF READ
# Only the outline, rows, components and pins are kept. Net sections are passed over line by line,
# so a layout of any size streams through.
def read_layout(path):
    layout = Layout(path)
    section = skipped = None
    tokens = []
    with open(path) as source:
        for line in source:
            if section in ("NETS", "SPECIALNETS"):
                if line.startswith("END "):
                    if line.split()[1:2] != [section]:
                        raise LayoutError(f"'{line.strip()}' inside {section}")
                    section = None
                continue
            if skipped:
                if line.split()[:2] in (["END", skipped], ["ENDEXT"]):
                    skipped = None
                continue
            fields = line.split()
            if not fields:
                continue
            if section is None and not tokens:
                if fields[0] in SECTIONS:
                    if fields[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = fields[0]
                        layout.declared[section] = int(fields[1])
                        continue
                    skipped = fields[0]
                    continue
                if fields == ["END", "DESIGN"]:
                    layout.ended = True
                    continue
            if section in ("COMPONENTS", "PINS") and fields[:2] == ["END", section]:
                if tokens:
                    raise LayoutError(f"{section} ends inside a statement")
                section = None
                continue
            tokens.extend(fields)
            if tokens[-1] != ";":
                continue
            if section:
                add_statement(layout, section, tokens)
            elif tokens[0] == "ROW":
                layout.rows.append(" ".join(tokens[2:]))
            elif tokens[0] in ("UNITS", "DIEAREA", "DESIGN"):
                layout.header[tokens[0]] = " ".join(tokens)
            tokens = []

    if not layout.ended:
        raise LayoutError("no END DESIGN, the file is cut short")
    found = {"COMPONENTS": len(layout.cells) + len(layout.macros), "PINS": len(layout.pins)}
    for section, count in found.items():
        if layout.declared.get(section, 0) != count:
            raise LayoutError(f"{section} declares {layout.declared.get(section, 0)}, holds {count}")
    return layout


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: changed_share.py FROZEN.def ECO.def")
    layouts = []
    for path in sys.argv[1:]:
        try:
            layouts.append(read_layout(path))
        except (OSError, UnicodeDecodeError, ValueError, IndexError, LayoutError) as error:
            print(f"changed-share: FAIL, cannot read {path} ({getattr(error, 'strerror', None) or error})")
            sys.exit(1)
    frozen, eco = layouts
    faults = []

    # OUTLINE, ROWS, MACROS AND PINS
    for key in ("DESIGN", "UNITS", "DIEAREA"):
        if frozen.header.get(key) != eco.header.get(key):
            faults.append(f"{key} differs: '{frozen.header.get(key)}' against '{eco.header.get(key)}'")
    if sorted(frozen.rows) != sorted(eco.rows):
        faults.append(f"rows differ ({len(frozen.rows)} frozen, {len(eco.rows)} in the ECO)")
    for name, (master, place) in frozen.macros.items():
        if name not in eco.macros:
            faults.append(f"macro {name} is missing")
        elif eco.macros[name] != (master, place):
            other_master, other_place = eco.macros[name]
            faults.append(f"macro {name} {master} {place} became {other_master} {other_place}")
    faults += [f"macro {name} is added" for name in eco.macros.keys() - frozen.macros.keys()]
    for name, geometry in frozen.pins.items():
        if name not in eco.pins:
            faults.append(f"pin {name} is missing")
        elif eco.pins[name] != geometry:
            faults.append(f"pin {name} moved or changed layer")
    faults += [f"pin {name} is added" for name in eco.pins.keys() - frozen.pins.keys()]
    if not frozen.cells:
        faults.append(f"no standard cells in {frozen.path}")

    # CELLS
    # Fill, tap and decap cells are redone around every change, so they stay out of the share.
    logic = {name: master for name, master in frozen.cells.items() if not PHYSICAL.match(master)}
    eco_logic = {name: master for name, master in eco.cells.items() if not PHYSICAL.match(master)}
    resized = sum(1 for name, master in logic.items() if name in eco_logic and eco_logic[name] != master)
    removed = [name for name in logic if name not in eco.cells]
    added = sum(1 for name in eco_logic if name not in frozen.cells)
    registers = [name for name, master in logic.items() if FLOP.match(master) or REGISTER_NAME.search(name)]
    faults += [f"register {name} ({logic[name]}) is missing" for name in registers if name not in eco.cells]
    share = 100.0 * (resized + added + len(removed)) / max(len(logic), 1)

    # REPORT
    print(f"changed-share: frozen standard cells {len(logic):,}")
    print(f"changed-share: resized {resized:,}")
    print(f"changed-share: added {added:,}")
    print(f"changed-share: removed {len(removed):,}")
    print(f"changed-share: share {share:.2f}% of the frozen standard cells")
    print(f"changed-share: fill, tap and decap cells {len(frozen.cells) - len(logic):,} frozen, "
          f"{len(eco.cells) - len(eco_logic):,} in the ECO, not in the share")
    print(f"changed-share: {len(frozen.macros)} macros, {len(frozen.pins)} pins and {len(registers):,} registers checked")
    for fault in faults[:SHOWN]:
        print(f"changed-share: {fault}")
    if faults:
        print(f"changed-share: FAIL {len(faults)} faults, {eco.path} is not an ECO of {frozen.path}: {faults[0]}")
        sys.exit(1)
    print(f"changed-share: PASS {share:.2f}% of {len(logic):,} standard cells changed, outline, rows, macros, pins "
          f"and registers held ({eco.path})")


if __name__ == "__main__":
    main()
