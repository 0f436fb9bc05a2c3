# OWN CHECKS
# Scan shift, reset, entry latency and floorplan targets, which the sign-off
# command does not check. They read the placed databases as they are and
# never rebuild them; a missing one fails the check. Every check has a
# twin, <check>-fault, that plants one fault in a copy under build/checks
# and passes only when the check fails on it with the expected message.

CHECKS := $(BUILD)/checks
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_SIM := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v
CELL_DEFINES := FUNCTIONAL UNIT_DELAY=
SRAM_SIM := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v)
RTL_SIM := $(ENGINE_RTL) $(WRAPPERS) $(TOP_RTL)
# Latch model of the clock gate for RTL runs; netlists take the kit's cell.
CLOCK_GATE_SIM := tb/cells/sky130_fd_sc_hd__sdlclkp_1.sv

# check_stamp: the sha256 of files read as they are, with the rule's own
# prerequisites; a missing file stops the check.
define check_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "$@: no $$file; build it first"; exit 1; }; done
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(1) $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# require: files that a check reads as they are
define require
	@for file in $(1); do test -f $$file || { echo "$@: no $$file; build it first"; exit 1; }; done
endef

# passed: log, line that a pass prints; a run passes only on exit 0 with it
define passed
	@if [ "$$(cat $(1).status)" != 0 ] || ! grep -q '$(2)' $(1); then \
	  grep -v $(CHECK_SIM_NOISE) $(1) | tail -25; echo "$@: failed, log $(1)"; exit 1; fi
	@grep -v $(CHECK_SIM_NOISE) $(1) | grep -e '$(2)' -e '^ok' -e 'passes' | tail -25
endef

# refuted: log, line that the failure must print
define refuted
	@if [ "$$(cat $(1).status)" = 0 ]; then echo "$@: the check passed on a planted fault, log $(1)"; exit 1; fi
	@grep -q '$(2)' $(1) || { tail -25 $(1); echo "$@: the check failed without '$(2)', log $(1)"; exit 1; }
	@grep -m 5 -e '$(2)' $(1) | grep -v $(CHECK_SIM_NOISE)
	@echo "$@: the check failed on the planted fault, as it must"
endef

# SCAN NETLISTS
# Written from the placed database, with the chain lengths that the
# stitching reported.
# level_dir: the build folder of a level by its module name
level_dir = $(if $(filter psc_engine,$(1)),$(ENGINE),$(TOP))

$(CHECKS)/%/scan_netlist.v: FLOW_ENV = DB_IN=$(call level_dir,$*)/6_place_detail.odb NETLIST_OUT=$@
$(CHECKS)/%/scan_netlist.v: $(STAMPS)/check-netlist-%
	@mkdir -p $(@D)
	$(FLOW_ENV) $(call check_layout,scripts/scan_netlist.tcl,$(CHECKS)/$*/scan_netlist.log) > /dev/null 2>&1 \
	  || { tail -20 $(CHECKS)/$*/scan_netlist.log; exit 1; }
	@test -s $@ || { echo "no netlist in $@"; exit 1; }

$(STAMPS)/check-netlist-%: scripts/scan_netlist.tcl FORCE
	$(call check_stamp,$(call level_dir,$*)/6_place_detail.odb)

$(CHECKS)/psc_engine/scan_lengths.args: scripts/scan_lengths.py FORCE
	@mkdir -p $(@D)
	python3 scripts/scan_lengths.py $(ENGINE)/logs/4_place_global.log --bits 4 -o $@

$(CHECKS)/psc/scan_lengths.args: scripts/scan_lengths.py FORCE
	@mkdir -p $(@D)
	python3 scripts/scan_lengths.py $(TOP)/logs/4_place_global.log --bits 21 \
	  --partition-log $(ENGINE)/logs/4_place_global.log --partitions 4 -o $@

# SCAN SHIFT
# Every chain shifts a pattern longer than the longest chain at the shift
# period, with the resets held asserted. The top runs the partitions as
# their placed netlists.
ENGINE_SCAN_SIM := $(CELL_SIM) $(CHECKS)/psc_engine/scan_netlist.v tests/scan_shift_tb.sv
TOP_SCAN_SIM := $(CELL_SIM) $(SRAM_SIM) $(CHECKS)/psc_engine/scan_netlist.v $(CHECKS)/psc/scan_netlist.v \
  tests/scan_shift_tb.sv

scan-check-engine: $(CHECKS)/psc_engine/scan_netlist.v $(CHECKS)/psc_engine/scan_lengths.args
	$(call check_sim,scan_shift_tb,$(ENGINE_SCAN_SIM),$(CELL_DEFINES),$(CHECKS)/psc_engine/scan_lengths.args) \
	  > $(CHECKS)/psc_engine/scan_shift.log 2>&1; echo $$? > $(CHECKS)/psc_engine/scan_shift.log.status
	$(call passed,$(CHECKS)/psc_engine/scan_shift.log,^scan: all 4 chains pass)

scan-check-top: $(CHECKS)/psc_engine/scan_netlist.v $(CHECKS)/psc/scan_netlist.v $(CHECKS)/psc/scan_lengths.args
	$(call check_sim,scan_shift_tb,$(TOP_SCAN_SIM),$(CELL_DEFINES) SCAN_TOP,$(CHECKS)/psc/scan_lengths.args) \
	  > $(CHECKS)/psc/scan_shift.log 2>&1; echo $$? > $(CHECKS)/psc/scan_shift.log.status
	$(call passed,$(CHECKS)/psc/scan_shift.log,^scan: all 21 chains pass)

FAULTS := $(CHECKS)/faults

scan-check-engine-fault: $(CHECKS)/psc_engine/scan_netlist.v $(CHECKS)/psc_engine/scan_lengths.args
	@mkdir -p $(FAULTS)/scan_engine
	python3 scripts/plant_fault.py scan-link $< $(FAULTS)/scan_engine/scan_netlist.v
	$(call check_sim,scan_shift_tb,$(subst $<,$(FAULTS)/scan_engine/scan_netlist.v,$(ENGINE_SCAN_SIM)),$(CELL_DEFINES),$(CHECKS)/psc_engine/scan_lengths.args) \
	  > $(FAULTS)/scan_engine/scan_shift.log 2>&1; echo $$? > $(FAULTS)/scan_engine/scan_shift.log.status
	$(call refuted,$(FAULTS)/scan_engine/scan_shift.log,^scan: chain [0-9]* FAILS)

scan-check-top-fault: $(CHECKS)/psc/scan_netlist.v $(CHECKS)/psc_engine/scan_netlist.v $(CHECKS)/psc/scan_lengths.args
	@mkdir -p $(FAULTS)/scan_top
	python3 scripts/plant_fault.py scan-link $< $(FAULTS)/scan_top/scan_netlist.v
	$(call check_sim,scan_shift_tb,$(subst $<,$(FAULTS)/scan_top/scan_netlist.v,$(TOP_SCAN_SIM)),$(CELL_DEFINES) SCAN_TOP,$(CHECKS)/psc/scan_lengths.args) \
	  > $(FAULTS)/scan_top/scan_shift.log 2>&1; echo $$? > $(FAULTS)/scan_top/scan_shift.log.status
	$(call refuted,$(FAULTS)/scan_top/scan_shift.log,^scan: chain [0-9]* FAILS)

# RESET
# The RTL top from X: both resets, then a short spoke stream.
RESET_SIM = $(1) $(SRAM_SIM) $(CLOCK_GATE_SIM) tests/psc_check_harness.sv tests/reset_check_tb.sv

reset-check:
	@mkdir -p $(CHECKS)/reset
	$(call check_sim,reset_check_tb,$(call RESET_SIM,$(RTL_SIM)),,) \
	  > $(CHECKS)/reset/sim.log 2>&1; echo $$? > $(CHECKS)/reset/sim.log.status
	$(call passed,$(CHECKS)/reset/sim.log,^reset check: passes)

reset-check-fault:
	@mkdir -p $(FAULTS)/reset
	python3 scripts/plant_fault.py reset rtl $(FAULTS)/reset/rtl
	$(call check_sim,reset_check_tb,$(call RESET_SIM,$(patsubst rtl/%,$(FAULTS)/reset/rtl/%,$(RTL_SIM))),,) \
	  > $(FAULTS)/reset/sim.log 2>&1; echo $$? > $(FAULTS)/reset/sim.log.status
	$(call refuted,$(FAULTS)/reset/sim.log,fb_rsp_ready is unknown)

# ENTRY LATENCY
# A dense scene through the RTL top; every entry's bin SRAM read is matched
# with its pixel write.
LATENCY_SIM = $(1) $(SRAM_SIM) $(CLOCK_GATE_SIM) tests/psc_check_harness.sv tests/latency_check_tb.sv

latency-check:
	@mkdir -p $(CHECKS)/latency
	$(call check_sim,latency_check_tb,$(call LATENCY_SIM,$(RTL_SIM)),,) \
	  > $(CHECKS)/latency/sim.log 2>&1; echo $$? > $(CHECKS)/latency/sim.log.status
	$(call passed,$(CHECKS)/latency/sim.log,^latency check: passes)

latency-check-fault:
	@mkdir -p $(FAULTS)/latency
	python3 scripts/plant_fault.py entry-register rtl $(FAULTS)/latency/rtl
	$(call check_sim,latency_check_tb,$(call LATENCY_SIM,$(patsubst rtl/%,$(FAULTS)/latency/rtl/%,$(RTL_SIM))),,) \
	  > $(FAULTS)/latency/sim.log 2>&1; echo $$? > $(FAULTS)/latency/sim.log.status
	$(call refuted,$(FAULTS)/latency/sim.log,largest latency 9 cycles)

# FLOORPLAN AND SCAN TARGETS
# One session a level on the placed database, or on a DEF for the fault runs.
ENGINE_FLOORPLAN_ENV = LEVEL=engine CONFIG=$(ENGINE_CONFIG) SDC=$(ENGINE_SDC) \
  LIBS='$(LIB_SLOW) $(SRAM_LIBS)' SYNTH_NETLIST=$(ENGINE)/synth.v \
  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF)
TOP_FLOORPLAN_ENV = LEVEL=top CONFIG=$(TOP_CONFIG) SDC=$(TOP_SDC) LIBS='$(TOP_LIBS_SLOW)' \
  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS='$(SRAM_LEFS) $(ENGINE_LEF)'

# floorplan_run: environment, report, log
define floorplan_run
	@mkdir -p $(dir $(2))
	@rm -f $(2)
	$(1) REPORT=$(2) $(call check_layout,scripts/floorplan_check.tcl,$(3)) > /dev/null 2>&1; echo $$? > $(3).status
	@grep -q '^floorplan check:' $(2) 2>/dev/null || { tail -20 $(3); echo "$@: no verdict in $(2)"; exit 1; }
endef

floorplan-check-engine: $(SRAM_LIBS)
	$(call require,$(ENGINE_PLACED) $(ENGINE)/synth.v)
	$(call floorplan_run,$(ENGINE_FLOORPLAN_ENV) DB_IN=$(ENGINE_PLACED),$(CHECKS)/floorplan/engine.txt,$(CHECKS)/floorplan/engine.log)
	$(call passed,$(CHECKS)/floorplan/engine.log,^floorplan check: all)

floorplan-check-top: $(SRAM_LIBS)
	$(call require,$(TOP_PLACED) $(TOP_LIBS_SLOW) $(ENGINE_LEF))
	$(call floorplan_run,$(TOP_FLOORPLAN_ENV) DB_IN=$(TOP_PLACED),$(CHECKS)/floorplan/top.txt,$(CHECKS)/floorplan/top.log)
	$(call passed,$(CHECKS)/floorplan/top.log,^floorplan check: all)

floorplan-check: floorplan-check-engine floorplan-check-top

# The partition's DEF with one pixel pin on the west edge, the top's with
# its first macro turned by 180 degrees.
floorplan-check-fault: $(SRAM_LIBS)
	$(call require,$(ENGINE)/6_place_detail.def $(TOP)/6_place_detail.def $(ENGINE)/synth.v $(TOP_LIBS_SLOW) $(ENGINE_LEF))
	@mkdir -p $(FAULTS)/floorplan
	python3 scripts/plant_fault.py pin-side --port pix_csb0 $(ENGINE)/6_place_detail.def $(FAULTS)/floorplan/engine.def
	$(call floorplan_run,$(ENGINE_FLOORPLAN_ENV) DEF_IN=$(FAULTS)/floorplan/engine.def,$(FAULTS)/floorplan/engine.txt,$(FAULTS)/floorplan/engine.log)
	$(call refuted,$(FAULTS)/floorplan/engine.log,^FAIL  pin sides)
	python3 scripts/plant_fault.py macro-orientation $(TOP)/6_place_detail.def $(FAULTS)/floorplan/top.def
	$(call floorplan_run,$(TOP_FLOORPLAN_ENV) DEF_IN=$(FAULTS)/floorplan/top.def,$(FAULTS)/floorplan/top.txt,$(FAULTS)/floorplan/top.log)
	$(call refuted,$(FAULTS)/floorplan/top.log,^FAIL  macro orientations)

# MERGE RATE
# The testbench's merge run with the partition watch bound, which sign-off's
# runs cannot take. The engines must retire two entries a cycle while three or
# more of them hold loaded tiles with unread entries.
MERGE_RATE_LIMIT := 2.0
MERGE_SIM = $(1) $(SRAM_SIM) $(addprefix $(2),$(CLOCK_GATE_SIM) tb/psc_tb_pkg.sv tb/psc_model.sv tb/psc_tb_memory.sv \
  tb/psc_engine_watch.sv tb/psc_tb.sv tb/psc_engine_bind.sv) +test=merge

# merge_rate_run: RTL files, folder, and the folder of a patched bench if any
define merge_rate_run
	@mkdir -p $(2)
	$(call check_sim,psc_tb,$(call MERGE_SIM,$(1),$(3)),,) > $(2)/sim.log 2>&1; status=$$?; \
	  rate=$$(awk '$$1 == "FIGURE" && $$2 == "merge_entries_per_cycle" { print $$3 }' $(2)/sim.log); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(2)/sim.log && [ -n "$$rate" ] && \
	    awk -v rate=$$rate 'BEGIN { exit !(rate >= $(MERGE_RATE_LIMIT)) }'; then \
	    echo "merge rate: $$rate entries a cycle, at least $(MERGE_RATE_LIMIT), passes"; echo 0 > $(2)/sim.log.status; \
	  else echo "merge rate: $${rate:-no figure} entries a cycle against $(MERGE_RATE_LIMIT), FAILS"; echo 1 > $(2)/sim.log.status; fi \
	  | tee -a $(2)/sim.log
endef

merge-rate-check:
	$(call merge_rate_run,$(RTL_SIM),$(CHECKS)/merge_rate)
	$(call passed,$(CHECKS)/merge_rate/sim.log,^merge rate: .* passes)

# The stream unit with its pairs of engines never taken, so that one port
# reads at a time, must miss the rate.
merge-rate-check-fault:
	@mkdir -p $(FAULTS)/merge_rate/rtl
	cp $(RTL_SIM) $(FAULTS)/merge_rate/rtl/
	sed -i 's/if (!paired & (straight | crossed)) begin/if (1'"'"'b0 \& (straight | crossed)) begin/' \
	  $(FAULTS)/merge_rate/rtl/psc_scheduler_stream.sv
	@grep -q "if (1'b0 & (straight | crossed))" $(FAULTS)/merge_rate/rtl/psc_scheduler_stream.sv \
	  || { echo "$@: the fault was not planted"; exit 1; }
	$(call merge_rate_run,$(addprefix $(FAULTS)/merge_rate/rtl/,$(notdir $(RTL_SIM))),$(FAULTS)/merge_rate)
	$(call refuted,$(FAULTS)/merge_rate/sim.log,^merge rate: .* FAILS)

# ANTENNA CHECK
# Each routed level's final DEF by sign-off's antenna check, which the flow's
# own stages judge by too (flow/common/antennas.tcl). A level passes only on
# a count of 0 nets in violation.
# antenna_run: DEF, macro LEFs, folder
define antenna_run
	@mkdir -p $(3)
	@rm -f $(3)/antenna.rpt $(3)/antenna.rpt.count
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS='$(2)' ANTENNA_DEF=$(1) ANTENNA_REPORT=$(3)/antenna.rpt \
	  $(ANTENNA_JUDGE) flow/common/antenna_judge.tcl > $(3)/antenna.log 2>&1; echo $$? > $(3)/antenna.log.status
	@count=$$(cat $(3)/antenna.rpt.count 2>/dev/null); \
	  if [ "$$(cat $(3)/antenna.log.status)" = 0 ] && [ "$$count" = 0 ]; then \
	    echo "antenna check: $(1), 0 nets in violation, passes"; \
	  else echo "antenna check: $(1), $${count:-no count of} nets in violation, FAILS"; echo 1 > $(3)/antenna.log.status; \
	    grep -B1 -A0 '^  Pin:' $(3)/antenna.rpt 2>/dev/null | head -20; fi | tee -a $(3)/antenna.log
endef

antenna-check-engine:
	$(call require,$(ENGINE)/final.def)
	$(call antenna_run,$(ENGINE)/final.def,,$(CHECKS)/antenna/engine)
	$(call passed,$(CHECKS)/antenna/engine/antenna.log,^antenna check: .* passes)

antenna-check-top: $(SRAM_LEFS)
	$(call require,$(TOP)/final.def $(ENGINE_LEF))
	$(call antenna_run,$(TOP)/final.def,$(SRAM_LEFS) $(ENGINE_LEF),$(CHECKS)/antenna/top)
	$(call passed,$(CHECKS)/antenna/top/antenna.log,^antenna check: .* passes)

antenna-check: antenna-check-engine antenna-check-top

# Two cuts of one net of the frozen top, made by scripts/antenna_case.py: as
# run R21 routed it, over the met4 side-area rule, and as the flow's antenna
# stage repaired it on R21's database (run A1).
ANTENNA_CASES := $(CHECKS)/antenna/cases
antenna-check-case: $(SRAM_LEFS)
	$(call antenna_run,tests/cases/antenna_net1300_mended.def,$(SRAM_LEFS),$(ANTENNA_CASES)/mended)
	$(call passed,$(ANTENNA_CASES)/mended/antenna.log,^antenna check: .* passes)

antenna-check-fault: $(SRAM_LEFS)
	$(call antenna_run,tests/cases/antenna_net1300_r21.def,$(SRAM_LEFS),$(FAULTS)/antenna)
	@grep -q '^  Pin:   u_pix_sram2.u_macro/din0\[10\]' $(FAULTS)/antenna/antenna.rpt \
	  || { echo "$@: the report does not name the pin"; exit 1; }
	$(call refuted,$(FAULTS)/antenna/antenna.log,^antenna check: .* 1 nets in violation, FAILS)

antenna-check-cases: antenna-check-case antenna-check-fault

# TARGETS
checks: scan-check-engine scan-check-top reset-check latency-check floorplan-check merge-rate-check antenna-check
checks-fault: scan-check-engine-fault scan-check-top-fault reset-check-fault latency-check-fault floorplan-check-fault \
  merge-rate-check-fault antenna-check-fault

.PHONY: antenna-check antenna-check-engine antenna-check-top antenna-check-case antenna-check-fault antenna-check-cases
.PHONY: checks checks-fault merge-rate-check merge-rate-check-fault scan-check-engine scan-check-top reset-check latency-check floorplan-check \
  floorplan-check-engine floorplan-check-top scan-check-engine-fault scan-check-top-fault reset-check-fault \
  latency-check-fault floorplan-check-fault
