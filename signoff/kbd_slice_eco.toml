include = ["signoff/kbd_slice_eco.limits.toml", "signoff/kbd_slice_common.toml", "signoff/kbd_slice_power_$power.toml"]

# The ECO changes no logic, so its netlist is compared with the frozen synthesis.
[vars]
power = "workload"

[files]
synth = "build/flow/synth/kbd_slice.v"
def = "build/eco/kbd_slice.def"
gds = "build/eco/kbd_slice.gds"

# The kit update raises wire capacitance 10% on M1 to M4 and 6% on M5 to M7. The build derives
# these rules from the kit's own.
[[corner]]
name = "SS"
rcx = "build/kit/eco/rcx_raised.rules"

[[corner]]
name = "TT"
rcx = "build/kit/eco/rcx_raised.rules"

[[corner]]
name = "FF"
rcx = "build/kit/eco/rcx_raised.rules"

# Cells are resized, added and removed, and wires rerouted. Logic, pins, their order and the
# outline stay as frozen. The macros' places are held by the project's floorplan check.
[frozen]
start = "build/flow/final/kbd_slice.def"
keep = ["logic", "pins", "pin_order", "outline"]
reason = "the kit update is taken on the frozen routed layout by swapping banned cells and repairing timing at the raised capacitance"
