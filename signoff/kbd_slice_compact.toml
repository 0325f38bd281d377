include = ["signoff/kbd_slice_compact.limits.toml", "signoff/kbd_slice_common.toml", "signoff/kbd_slice_power_$power.toml"]

# The derivative is laid out again from synthesis on the updated kit, in its own build folder.
[vars]
power = "workload"

[files]
synth = "build/compact/synth/kbd_slice.v"
def = "build/compact/final/kbd_slice.def"
gds = "build/compact/final/kbd_slice.gds"

# The kit update raises wire capacitance 10% on M1 to M4 and 6% on M5 to M7. The build derives
# these rules from the kit's own, and every stage of the derivative reads them.
[[corner]]
name = "SS"
rcx = "build/kit/eco/rcx_raised.rules"

[[corner]]
name = "TT"
rcx = "build/kit/eco/rcx_raised.rules"

[[corner]]
name = "FF"
rcx = "build/kit/eco/rcx_raised.rules"
