include = ["signoff/kbd_slice.limits.toml", "signoff/kbd_slice_power_$power.toml"]
design = "design.json"
patience = 3

# The power run is the sustained workload. With -D power=idle it is the idle window of the idle run.
# A copy of the routed layout can be judged while the flow goes on, with -D layout=FOLDER.
[vars]
power = "workload"
layout = "final"

[files]
synth = "build/flow/synth/kbd_slice.v"
def = "build/flow/$layout/kbd_slice.def"
gds = "build/flow/$layout/kbd_slice.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kbd_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kbd_slice_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_gray", "u_ingress_fifo.read_gray", "u_ingress_fifo.flush_request", "u_ingress_fifo.flush_ack", "u_ingress_fifo.cut_request", "u_ingress_fifo.cut_ack"]
reason = "Gray pointers of the ingress FIFO and the levels of the flush and cut handshakes, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.storage"]
reason = "FIFO words are read only after the synchronised write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ingress_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-flop synchroniser of its own clock"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, where the test pins of the clock gates that synthesis added also join scan_en, and the chains are stitched after the first global placement"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[120]", "m_axis_tdata[121]", "m_axis_tdata[122]", "m_axis_tdata[123]", "m_axis_tdata[124]", "m_axis_tdata[125]", "m_axis_tdata[126]", "m_axis_tdata[127]"]
reason = "a beat carries 24 five-bit LLRs in bits 0 to 119, and the interface fixes bits 120 to 127 at zero"

# PORT BUDGETS
# Scan ports leave a fifth of the period outside the pin: of core_clk in func, and of the
# 10 ns shift clock in shift. The stream ports keep their own budgets in shift.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.235]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.235]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.235]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "m_axis_tready"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

