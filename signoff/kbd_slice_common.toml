design = "design.json"
patience = 3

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
reason = "reset ports, asynchronous to their clocks, each asserted and released through a two-flop synchroniser of its own clock"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, where the test pins of the clock gates that synthesis added also join scan_en, and the chains are stitched after the first global placement"

# REGISTER NAMES
# These modules hold arrays with two unpacked dimensions, which the RTL reader names by the
# first index and a flat bit (shadow_real[6][41]) and synthesis by every index (shadow_real[6][2][13]).
# Their registers then have no partner by name. The equivalence proofs of the project (RTL to
# synthesis, synthesis to routing) and sign-off's equiv check match them.
[[retimed]]
registers = ["u_search.u_layer1.*", "u_search.u_layer2.*", "u_search.u_layer3.*", "u_search.u_layer4.*", "u_reduce.u_cmul.*", "u_llr.u_backtransform.*", "u_llr.u_scale.*", "u_context_store.*"]
reason = "arrays of two unpacked dimensions are named differently by the RTL reader and by synthesis, so their registers pair by no name. The equivalence proofs from the RTL to synthesis and on to the routed netlist cover them"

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

# COVERAGE
[[coverage.exclude]]
module = "kbd_backtransform"
text = ["default: coordinate_ok[2*j+part] = 1'b1;"]
reason = "the modulation comes from a context word, which the reduction writes from a configuration the parser accepted. The parser discards every configuration with the reserved code 3, so no stream's code here is 3"

[[coverage.exclude]]
module = "kbd_llr_scale"
text = ["default:   used_bits = 3'd0;"]
reason = "the vector's modulation is loaded from a context word, which holds only accepted configurations. The parser discards every configuration with the reserved code 3, so no stream's code here is 3"

[[coverage.exclude]]
module = "kbd_reduce_sequencer"
text = ["default: state <= IDLE;"]
reason = "state has three bits and seven named codes. Reset sets IDLE and every assignment names one of the seven, so the eighth code never occurs"

[[coverage.exclude]]
module = "kbd_layer"
text = ["capture_diagonal <= diagonal_code[13] ? 13'd0 : diagonal_code[12:0];"]
reason = "R(i,i) in the context word is never negative: the engine writes each diagonal as INV_GAIN times a CORDIC norm, whose vectoring x never falls below 0, or after a swap as x times the old diagonal with the CORDIC's unit x clamped at 0. The field rounds it and saturates at +8191, so bit 13 is never set"
