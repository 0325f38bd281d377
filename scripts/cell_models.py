#!/usr/bin/env python3
import pathlib
import re
import sys

VTS = ("R", "L", "SL")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")

# The kit's flops and latches update through UDP tables in the active region. In a netlist
# without delays a flop whose clock comes through more gates then samples its neighbour's new
# value, so these cells are modelled here with nonblocking updates instead. An unknown clock
# edge or latch enable gives x where the value would change, as in the kit's tables, so that a
# clock gate left closed in shift is seen.
FLOP = """module {name} ({out}, D, CLK);
  output reg {out};
  input D, CLK;
  wire next = {value};
  always @({edge} CLK) {out} <= (CLK === {level} || {out} === next) ? next : 1'bx;
endmodule
"""
SCAN_FLOP = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  wire next = ~(SE ? SI : D);
  always @({edge} CLK) QN <= (CLK === {level} || QN === next) ? next : 1'bx;
endmodule
"""
LATCH = """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @* if (CLK === {level}) Q <= D; else if (CLK !== {closed} && Q !== D) Q <= 1'bx;
endmodule
"""
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  wire next = ENA | SE;
  always @* if (CLK === 1'b0) enable <= next; else if (CLK !== 1'b1 && enable !== next) enable <= 1'bx;
  assign GCLK = CLK & enable;
endmodule
"""
EMPTY = "module {name};\nendmodule\n"


def sequential_model(name):
    high = ("posedge", "1'b1", "1'b0")
    low = ("negedge", "1'b0", "1'b1")
    if match := re.match(r"^DFF([HL])(QN?)x", name):
        edge, level, _ = high if match[1] == "H" else low
        value = "~D" if match[2] == "QN" else "D"
        return FLOP.format(name=name, out=match[2], edge=edge, level=level, value=value)
    if match := re.match(r"^SDF([HL])x", name):
        edge, level, _ = high if match[1] == "H" else low
        return SCAN_FLOP.format(name=name, edge=edge, level=level)
    if name.startswith("ICG"):
        return CLOCK_GATE.format(name=name)
    if match := re.match(r"^D([HL])Lx", name):
        _, level, closed = high if match[1] == "H" else low
        return LATCH.format(name=name, level=level, closed=closed)
    return None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_models.py STDCELL_DIR OUT.v")
    source_dir, out_path = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    sources = sorted(source_dir.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"no cell models in {source_dir}")

    # MODULES
    # Timing is dropped with the specify blocks, and a cell whose model needs a UDP is either
    # modelled above or left out, so that a netlist using it fails to elaborate.
    combinational = {}
    sequential = []
    for path in sources:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            base, body = match[1], match[0]
            if SEQUENTIAL.match(base):
                sequential.append(base)
                continue
            body = re.sub(r"\n\s*specify.*?endspecify", "", body, flags=re.S)
            if "altos_" in body or re.search(r"\breg\b", body):
                continue
            combinational[base] = body
    empties = re.findall(r"^module\s+(\w+)_ASAP7_75t_R\s*;", (source_dir / "empty.v").read_text(), re.M)

    # OUTPUT
    count = 0
    with open(out_path, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for vt in VTS:
            suffix = f"_ASAP7_75t_{vt}"
            for base, body in combinational.items():
                out.write(body.replace(f"{base}_ASAP7_75t_R", base + suffix, 1) + "\n\n")
                count += 1
            for base in sequential:
                model = sequential_model(base + suffix)
                if model:
                    out.write(model + "\n")
                    count += 1
            for base in empties:
                out.write(EMPTY.format(name=base + suffix) + "\n")
                count += 1
    print(f"cell models: {count} modules in {out_path}")


if __name__ == "__main__":
    main()
