#!/usr/bin/env python3
import pathlib
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


# NETLIST
# A flat structural netlist: port and wire declarations, assigns and cell instances. Nets are
# named as written, with a bus bit as "name[index]".
def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def net_at(tokens, position):
    name = tokens[position]
    if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
        return f"{name}[{tokens[position + 2]}]", position + 4
    return name, position + 1


def read_netlist(path):
    tokens = tokens_of(pathlib.Path(path).read_text())
    instances = {}
    drivers = {}
    aliases = {}
    outputs = {}
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "endmodule":
            position += 1
            continue
        end = tokens.index(";", position)
        if word == "output":
            declaration = tokens[position + 1:end]
            width = 1
            if declaration[0] == "[":
                width = abs(int(declaration[1]) - int(declaration[3])) + 1
                declaration = declaration[5:]
            for name in declaration:
                if name != ",":
                    outputs[name] = width
        if word in ("module", "input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            position = end + 1
            continue
        if word == "assign":
            target, after = net_at(tokens, position + 1)
            if tokens[after] == "=":
                source, after = net_at(tokens, after + 1)
                if after == end:
                    aliases[target] = source
            position = end + 1
            continue

        # INSTANCE
        master, name = tokens[position], tokens[position + 1]
        pins = {}
        cursor = position + 2
        while cursor < end:
            if tokens[cursor] == "." and tokens[cursor + 2] == "(":
                pin = tokens[cursor + 1]
                depth, start = 1, cursor + 3
                cursor = start
                while depth:
                    depth += {"(": 1, ")": -1}.get(tokens[cursor], 0)
                    cursor += 1
                inner = tokens[start:cursor - 1]
                if inner and inner[0] != "{" and not inner[0][0].isdigit():
                    pins[pin], _ = net_at(inner, 0)
            else:
                cursor += 1
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
        position = end + 1
    return instances, drivers, aliases, outputs


def driver_of(net, drivers, aliases):
    for _ in range(16):
        if net in drivers:
            return drivers[net]
        if net not in aliases:
            return None
        net = aliases[net]
    return None


def source_net(net, aliases):
    while net in aliases:
        net = aliases[net]
    return net


# TRACE
# Each chain is followed back from its scan output through buffers, inverters and the scan
# inputs of scan flops until it reaches a port.
def trace_chain(index, instances, drivers, aliases):
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    for _ in range(100000):
        driver = driver_of(net, drivers, aliases)
        if driver is None:
            start = source_net(net, aliases)
            if re.fullmatch(r"scan_in\[\d+\]", start):
                return flops[::-1], inversions, start, ""
            return flops[::-1], inversions, "", f"undriven net {start.lstrip(chr(92))}"
        name, pin = driver
        master, pins = instances[name]
        if BUFFER.match(master):
            net = pins.get("A", "")
        elif INVERTER.match(master):
            inversions += 1
            net = pins.get("A", "")
        elif SCAN_FLOP.match(master) and pin == "QN":
            inversions += 1
            flops.append(name)
            net = pins.get("SI", "")
        else:
            return flops[::-1], inversions, "", f"driven by {master} {name.lstrip(chr(92))}"
    return flops[::-1], inversions, "", "a loop"


def clock_of(flop, instances, drivers, aliases):
    net = instances[flop][1].get("CLK", "")
    for _ in range(256):
        driver = driver_of(net, drivers, aliases)
        if driver is None:
            return source_net(net, aliases)
        master, pins = instances[driver[0]]
        if CLOCK_GATE.match(master):
            net = pins.get("CLK", "")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = pins.get("A", "")
        else:
            return "?"
    return "?"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_chains.py NETLIST CHAINS OUT_DIR")
    netlist, expected = sys.argv[1], int(sys.argv[2])
    instances, drivers, aliases, outputs = read_netlist(netlist)
    out_dir = pathlib.Path(sys.argv[3])
    out_dir.mkdir(parents=True, exist_ok=True)
    if outputs.get("scan_out") != expected:
        sys.exit(f"{netlist} has {outputs.get('scan_out', 'no')} scan_out bits, not {expected}")

    chains = []
    for index in range(expected):
        flops, inversions, start, fault = trace_chain(index, instances, drivers, aliases)
        clocks = sorted({clock_of(flop, instances, drivers, aliases) for flop in flops})
        if not fault and start != f"scan_in[{index}]":
            fault = f"starts at {start}"
        chains.append((index, len(flops), inversions % 2, "+".join(clocks) or "-", fault))

    # OUTPUT
    # The testbench includes each chain's length, parity, clock and any fault found here.
    with open(out_dir / "chains.txt", "w") as table:
        for index, length, parity, clock, fault in chains:
            table.write(f"{index} {clock} {length} {'odd' if parity else 'even'} {fault or 'traced'}\n")
    with open(out_dir / "scan_chains.svh", "w") as include:
        count = len(chains)
        include.write(f"localparam int CHAINS = {count};\n")
        include.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(c[1]) for c in chains))
        include.write("localparam bit CHAIN_INVERTS [CHAINS] = '{%s};\n" % ", ".join(str(c[2]) for c in chains))
        include.write("localparam string CHAIN_CLOCK [CHAINS] = '{%s};\n" % ", ".join(f'"{c[3]}"' for c in chains))
        include.write("localparam string CHAIN_FAULT [CHAINS] = '{%s};\n" % ", ".join(f'"{c[4]}"' for c in chains))
    lengths = [c[1] for c in chains]
    print(f"scan chains: {len(chains)} traced in {netlist}, {min(lengths)} to {max(lengths)} flops,"
          f" {sum(1 for c in chains if c[4])} with faults")


if __name__ == "__main__":
    main()
