include = ["signoff/kbd_slice.limits.toml", "signoff/kbd_slice_common.toml", "signoff/kbd_slice_power_$power.toml"]

# The power run is the sustained workload. With -D power=idle it is the idle window of the idle run.
# A copy of the routed layout can be judged while the flow goes on, with -D layout=FOLDER.
[vars]
power = "workload"
layout = "final"

[files]
synth = "build/flow/synth/kbd_slice.v"
def = "build/flow/$layout/kbd_slice.def"
gds = "build/flow/$layout/kbd_slice.gds"
