# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
VIEWER := openroad

# Runs repeat exactly at a fixed thread count.
THREADS := 8

# Tool versions enter every stage's hash, so an update reruns the flow.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | head -1)

# SYNTHESIS
# Cells that synthesis must not pick: probe and power-domain cells, scan and
# enable flops (the flow inserts muxed-D scan flops itself), latches and
# clock gates without a test enable.
SYNTH_DONT_USE := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* \
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* \
  sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlclkp*

# synthesize: top, RTL files, black boxes, SDC, netlist, report folder
define synthesize
	@mkdir -p $(dir $(5)) $(6)
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_BLACKBOXES='$(or $(3),none)' \
	SYNTH_SDC='$(4)' SYNTH_OUT='$(5)' SYNTH_REPORTS='$(6)' \
	SYNTH_LIBS='$(LIB_SLOW) $(SRAM_LIBS)' SYNTH_LEFS='$(TECH_LEF) $(CELL_LEF)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' THREADS=$(THREADS) \
	$(SYNTH) --run-record $(6)/synth.run.json tools/synth.tcl > $(6)/synth.log 2>&1 \
	  || { tail -20 $(6)/synth.log; exit 1; }
endef

# LAYOUT
# The layout scripts take the tool's own options from its hooks.
LAYOUT_HOOKS := tools/layout_hooks.tcl

# run_layout: stage script, log; the settings reach the script as environment
define run_layout
	@mkdir -p $(dir $(2))
	$(FLOW_ENV) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PNR) -exit -no_init -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 \
	  || { tail -30 $(2); exit 1; }
	@grep -q '^\[ERROR' $(2) && { grep '^\[ERROR' $(2); exit 1; } || true
endef

# Pictures come from the open viewer, which draws offscreen.
define draw_layout
	@mkdir -p $(dir $(2))
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash -log $(2) $(1) > /dev/null 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# EQUIVALENCE
# Used by ci.mk. The reference is the RTL as one flat module of word-level
# cells, with the ports that the netlist loses left out.
EQUIV_VERSION := $(shell $(EQUIV) --version 2>&1 | head -1)

# write_reference: top, RTL files, ports to leave out, reference file
define write_reference
	@mkdir -p $(dir $(4))
	$(SYNTH) ref --top $(1) --lib $(LIB_SLOW) $(addprefix --remove-port ,$(3)) \
	  --findings $(4).findings -o $(4) $(2) > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
endef

# prove_equivalent: top, folder, clocks, held inputs as NAME=VALUE, seconds allowed
# The folder's in/ holds reference.v with its .boxes and netlist.v. The
# checker refuses a path through a link and inputs in the folder it runs in,
# so it runs in the real folder with the inputs one level below.
# The control rule is off because the scan chains give flops readers on SCD
# that the RTL lacks. They are dead while scan_en is held at 0, but the rule
# refuses them. Glitches on clocks and resets go unchecked as a result.
# Registers are compared one to one, and only exit 0 passes.
define prove_equivalent
	@cd "$$(realpath $(2))" && printf '%s\n' \
	  'input_paths:' \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  'verilog_design1_top: $(1)' \
	  'verilog_design2_top: $(1)' \
	  "liberty_files: ['$(LIB_SLOW)']" \
	  "clock: [$$(echo $(3) | sed 's/ /, /g')]" \
	  "constants: {$$(echo $(4) | sed -e 's/ /, /g' -e 's/=/: /g')}" \
	  'coarse_cells: true' \
	  'control_rule: off' \
	  'threads: $(THREADS)' \
	  'budget_wall_s: $(5)' \
	  'report_json: report.json' \
	  'log_file: check.log' > job.yaml
	@cd "$$(realpath $(2))" && rm -f report.json check.log && start=$$(date +%s%N) && \
	  { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; } && \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )) && \
	  verdict=$$(grep -o 'Verdict: .*' run.log | tail -1 || true) && \
	  printf 'equivalence of $(1): exit %d after %d.%03d s\n%s\n' $$status \
	    $$((milliseconds / 1000)) $$((milliseconds % 1000)) "$${verdict:-no verdict in run.log}" | tee result.txt && \
	  test $$status -eq 0
endef

# OWN CHECKS
# Command lines of the checks in checks.mk, which run at a thread count of
# their own.
CHECK_THREADS := 3

# check_sim: top, sources, defines, argument files; four states from X, and
# cell models without their timing
check_sim = $(SIM) sim --threads $(CHECK_THREADS) -nospecify $(addprefix -D,$(3)) $(addprefix -f ,$(4)) $(2) --top $(1)

# check_layout: script, log; the settings reach the script as environment
check_layout = $(PNR) -exit -no_init -threads $(CHECK_THREADS) -log $(2) $(1)

# Lines of a simulation log that say nothing about the result: lint warnings
# and the SRAM models' report of every access.
CHECK_SIM_NOISE := -e warning -e ' Reading ' -e ' Writing '

# sim_assertion_failed: source file; the line with which the simulator reports
# a failed concurrent assertion of that file
sim_assertion_failed = $(1):[0-9]*: \[ProcAssertFail\] concurrent assertion failed
