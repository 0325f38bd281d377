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
    DESIGN_CONFIG=$(abspath flow/config.mk) OPENROAD_EXE=$(PNR_EXE) \
    FLOW_BUILD=$(abspath $(FLOW_BUILD)) KIT_BUILD=$(abspath $(KIT_BUILD))

# The router reports an SDC name that matches nothing as a warning only, so the log is searched for it.
unmatched_sdc_names = ! grep -E 'STA-(0349|0350|0351|0352|0353|0363|0366|0471|0473)|not found|does nothing' $(1)

# EQUIVALENCE
EQ_EXE := eqcheck

# prove_equal TOP OUT NETLIST STAGES LIBS SOURCES
# The checker refuses inputs in its working folder and paths through links, so it runs in the
# real folder with its inputs one level below. Scan is held off, the clocks are asynchronous, and
# both resets are held for four cycles, long enough to pass their synchronisers.
prove_equal = set -e; out=$$(realpath -m $(2)); rm -rf $$out; mkdir -p $$out/in; \
    $(SYNTH_EXE) ref --top $(1) --threads $(THREADS) --remove-port 'scan_out' $(foreach l,$(5),--lib $(l)) \
        -o $$out/in/ref.v $(6) > $$out/ref.log 2>&1 || { tail -20 $$out/ref.log; exit 1; }; \
    cp $(3) $$out/in/net.v; cp -r $(4) $$out/in/stages; \
    { echo "input_paths:"; \
      echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
      echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
      echo "verilog_design1_top: '$(1)'"; \
      echo "verilog_design2_top: '$(1)'"; \
      libs=$$(printf "'%s', " $(5)); echo "liberty_files: [$${libs%, }]"; \
      echo "mode: replace"; \
      echo "golden_x: free"; \
      echo "coarse_cells: true"; \
      echo "clock: ['core_clk', 'ingress_clk']"; \
      echo "control_rule: off"; \
      echo "constants: {scan_en: 0}"; \
      echo "reset: {core_rst_n: 0, ingress_rst_n: 0}"; \
      echo "reset_cycles: 4"; \
      echo "unset_registers: chosen_after_reset"; \
      echo "hints: ['in/stages']"; \
      echo "threads: $(THREADS)"; \
      echo "budget_wall_s: 1800"; \
      echo "report_json: report.json"; \
      echo "log_file: eqcheck.log"; } > $$out/job.yaml; \
    cd $$out && $(EQ_EXE) --config job.yaml
