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
# run_layout: stage script, log; the settings reach the script as environment
define run_layout
	@mkdir -p $(dir $(2))
	$(FLOW_ENV) $(PNR) -exit -no_init -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 \
	  || { tail -30 $(2); exit 1; }
	@grep -q '^\[ERROR' $(2) && { grep '^\[ERROR' $(2); exit 1; } || true
endef

# Pictures come from the open viewer, which draws offscreen.
define draw_layout
	@mkdir -p $(dir $(2))
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash -log $(2) $(1) > /dev/null 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef
