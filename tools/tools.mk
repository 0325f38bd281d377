# SYNTHESIS
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# synthesize TOP NETLIST REPORT_DIR SDC DONT_USE FILELIST LIBS
synthesize = $(SYNTH_EXE) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5) $(THREADS) $(6) $(7) > $(3)/synth.log 2>&1 \
    || { tail -30 $(3)/synth.log; exit 1; }

# synthesis_summary REPORT_DIR: cells, registers, area and the estimated clock margin
synthesis_summary = grep -h 'Note: \[FLOW-040\]' $(1)/synth.log | sed 's/.*FLOW-040\] //'

# LAYOUT
PNR_EXE := $(shell command -v laypnr)
PNR_RUN = $(PNR_EXE) -exit -no_splash
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) OPENROAD_EXE=$(PNR_EXE) \
    FLOW_BUILD=$(abspath $(FLOW_BUILD)) KIT_BUILD=$(abspath $(KIT_BUILD))

# The router reports an SDC name that matches nothing as a warning only, so the log is searched for it.
unmatched_sdc_names = test -s $(1) && ! grep -E 'STA-(0349|0350|0351|0352|0353|0363|0366|0471|0473)|not found|does nothing' $(1)

# EQUIVALENCE
EQ_EXE := eqcheck
# A job passes in about a minute. A fault can end as no answer only when the budget runs out,
# so each job gets ten minutes.
EQ_BUDGET := 600

# The checker refuses inputs in its working folder and paths through links, so each job runs in
# the real folder with its inputs one level below. Scan is held off and the scan outputs are
# taken off both sides; the clocks are asynchronous.
# eq_common LIBS
eq_common = libs=$$(printf "'%s', " $(1)); echo "liberty_files: [$${libs%, }]"; \
    echo "clock: ['core_clk', 'ingress_clk']"; \
    echo "control_rule: off"; \
    echo "constants: {scan_en: 0}"; \
    echo "threads: $(THREADS)"; \
    echo "budget_wall_s: $(EQ_BUDGET)"; \
    echo "report_json: report.json"; \
    echo "log_file: eqcheck.log"

# eq_run OUT: runs the job and prints its verdict and time
eq_run = cd $(1) && start=$$(date +%s); rc=0; $(EQ_EXE) --config job.yaml > run.log 2>&1 || rc=$$?; \
    grep -h 'Verdict' eqcheck.log | tail -1 | sed 's/.*\[eqcheck\] //'; \
    echo "$(notdir $(1)): exit $$rc after $$(( $$(date +%s) - start )) s"; test $$rc -eq 0

# prove_synthesis TOP OUT NETLIST HINTS LIBS SOURCES
# The RTL against the synthesized netlist, guided by the hints of the same run. Clock gates count
# as enables, and both resets are held for four cycles, long enough to pass their synchronisers.
# The RTL leaves x where it reads past the end of an array, and the reference keeps it, so an x
# of the RTL may take any value. With golden_x at free the job found no register relation in
# 25 minutes; with dont_care it passes in about a minute.
prove_synthesis = set -e; out=$$(realpath -m $(2)); rm -rf $$out; mkdir -p $$out/in; \
    $(SYNTH_EXE) ref --top $(1) --threads $(THREADS) --remove-port scan_out $(foreach l,$(5),--lib $(l)) \
        -o $$out/in/ref.v $(6) > $$out/ref.log 2>&1 || { tail -20 $$out/ref.log; exit 1; }; \
    tclsh tools/remove_port.tcl $(3) $$out/in/net.v scan_out > /dev/null; \
    cp -r $(4) $$out/in/hints; \
    { echo "input_paths:"; \
      echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
      echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
      echo "verilog_design1_top: '$(1)'"; \
      echo "verilog_design2_top: '$(1)'"; \
      echo "mode: replace"; \
      echo "golden_x: dont_care"; \
      echo "coarse_cells: true"; \
      echo "clock_gates: as_enables"; \
      echo "reset: {core_rst_n: 0, ingress_rst_n: 0}"; \
      echo "reset_cycles: 4"; \
      echo "unset_registers: chosen_after_reset"; \
      echo "hints: ['in/hints']"; \
      $(call eq_common,$(5)); } > $$out/job.yaml; \
    $(call eq_run,$$out)

# prove_layout TOP OUT NETLIST LAYOUT_NETLIST LIBS
# The synthesized netlist against the placed one, register by register: placement renames no
# register, and the scan swap keeps each flop's name.
prove_layout = set -e; out=$$(realpath -m $(2)); rm -rf $$out; mkdir -p $$out/in; \
    tclsh tools/remove_port.tcl $(3) $$out/in/synth.v scan_out > /dev/null; \
    cp $(4) $$out/in/layout.v; \
    { echo "input_paths:"; \
      echo "  - ['in/synth.v']"; \
      echo "  - ['in/layout.v']"; \
      echo "verilog_design1_top: '$(1)'"; \
      echo "verilog_design2_top: '$(1)'"; \
      echo "registers: paired"; \
      echo "mode: strict"; \
      $(call eq_common,$(5)); } > $$out/job.yaml; \
    $(call eq_run,$$out)
