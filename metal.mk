# METAL-ONLY CHANGE
# The CFG interrupt, made on the routed top of the design after the
# guard-zone change by reconnecting its spare cells. The partitions are
# those of the guard-zone change, untouched.
METAL_PATCH := flow/top/metal_patch.tcl

# metal_env: the stage's settings, writing into the given folder
metal_env = $(TOP_ENV) LIBS='$(LIB_SLOW) $(SRAM_LIBS) $(ECO_ENGINE)/views/psc_engine_ss_100C_1v60.lib' \
  METAL_PATCH=$(METAL_PATCH) RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre DB_IN=$(ECO_TOP)/final.odb \
  DB_OUT=$(1)/final.odb DEF_OUT=$(1)/final.def NETLIST_OUT=$(1)/final.v REPORT_DIR=$(1)/reports
$(METAL_TOP)/final.odb: FLOW_ENV = $(call metal_env,$(METAL_TOP))
$(STAMPS)/metal-top: $(ECO_TOP)/final.odb $(ECO_ENGINE)/views/psc_engine_ss_100C_1v60.lib flow/top/metal_eco.tcl \
  $(METAL_PATCH) flow/common/spares.tcl $(TOP_COMMON) FORCE
	$(stamp)
$(METAL_TOP)/final.odb: private THREADS = $(ECO_THREADS)
$(METAL_TOP)/final.odb: $(STAMPS)/metal-top
	@mkdir -p $(METAL_TOP)/reports
	$(call run_layout,flow/top/metal_eco.tcl,$(METAL_TOP)/logs/metal_eco.log)
$(METAL_TOP)/final.def $(METAL_TOP)/final.v: $(METAL_TOP)/final.odb ;

# GDS
# As the top after the guard-zone change, from the changed DEF.
$(STAMPS)/metal-top-gds: FLOW_ENV =
$(STAMPS)/metal-top-gds: $(METAL_TOP)/final.def flow/top/gds.py $(CELL_GDS) $(SRAM_GDS) $(ECO_ENGINE)/final.gds $(SRAM_LEFS) \
  $(ECO_ENGINE_LEF) $(LAYOUT_TECH) FORCE
	$(stamp)
$(METAL_TOP)/final.gds: $(STAMPS)/metal-top-gds
	@mkdir -p $(METAL_TOP)/logs
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/top/gds.py -rd design=psc -rd def_in=$(METAL_TOP)/final.def \
	  -rd lefs='$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(ECO_ENGINE_LEF))' \
	  -rd cell_gds='$(CELL_GDS) $(SRAM_GDS)' -rd partition=psc_engine -rd partition_gds=$(ECO_ENGINE)/final.gds \
	  -rd tech=$(LAYOUT_TECH) -rd gds_out=$@ > $(METAL_TOP)/logs/gds.log 2>&1 || { tail -20 $(METAL_TOP)/logs/gds.log; exit 1; }

# REACH OF THE SPARE FLOPS
# The stage holds each spare flop it takes within 100 um of its logic. With
# the bound set to 15 um the stage must stop on the release's patch, whose
# flops lie 30 to 81 um from their logic; it stops before it routes.
METAL_REACH_FAULT := $(FAULTS)/metal_reach
metal-reach-fault: FLOW_ENV = $(call metal_env,$(METAL_REACH_FAULT)) METAL_FLOP_REACH=15
metal-reach-fault:
	$(call require,$(ECO_TOP)/final.odb $(ECO_ENGINE)/views/psc_engine_ss_100C_1v60.lib)
	@mkdir -p $(METAL_REACH_FAULT)/reports
	$(FLOW_ENV) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(call check_layout,flow/top/metal_eco.tcl,$(METAL_REACH_FAULT)/metal_eco.log) \
	  > /dev/null 2>&1; echo $$? > $(METAL_REACH_FAULT)/metal_eco.log.status
	$(call refuted,$(METAL_REACH_FAULT)/metal_eco.log,metal: spare flops farther than 15.0 um from their logic)

.PHONY: metal-reach-fault
checks-fault: metal-reach-fault

metal-top: $(METAL_TOP)/final.odb $(METAL_TOP)/final.gds
metal: metal-synth-top metal-top

.PHONY: metal metal-top

# SCAN AFTER THE METAL-ONLY CHANGE
# The routed top after the change, with the partition of the guard-zone
# change; the used spare flops stay in their chains, so the lengths are the
# frozen top's.
METAL_SCAN := $(CHECKS)/metal_scan
$(METAL_SCAN)/psc_netlist.v: FLOW_ENV = DB_IN=$(METAL_TOP)/final.odb NETLIST_OUT=$@
$(STAMPS)/metal-scan-netlist: scripts/scan_netlist.tcl FORCE
	$(call check_stamp,$(METAL_TOP)/final.odb)
$(METAL_SCAN)/psc_netlist.v: $(STAMPS)/metal-scan-netlist
	@mkdir -p $(@D)
	$(FLOW_ENV) $(call check_layout,scripts/scan_netlist.tcl,$(METAL_SCAN)/scan_netlist.log) > /dev/null 2>&1 \
	  || { tail -20 $(METAL_SCAN)/scan_netlist.log; exit 1; }
	@test -s $@ || { echo "no netlist in $@"; exit 1; }

scan-check-top-metal: $(ECO_SCAN_NETLIST) $(METAL_SCAN)/psc_netlist.v $(ECO_SCAN)/psc_lengths.args
	$(call check_sim,scan_shift_tb,$(subst $(CHECKS)/psc/scan_netlist.v,$(METAL_SCAN)/psc_netlist.v,$(subst $(CHECKS)/psc_engine/scan_netlist.v,$<,$(TOP_SCAN_SIM))),$(CELL_DEFINES) SCAN_TOP,$(ECO_SCAN)/psc_lengths.args) \
	  > $(METAL_SCAN)/psc_shift.log 2>&1; echo $$? > $(METAL_SCAN)/psc_shift.log.status
	$(call passed,$(METAL_SCAN)/psc_shift.log,^scan: all 21 chains pass)

# RESET, LATENCY AND MERGE RATE
# The RTL checks of checks.mk on the patched RTL, and the merge run on the
# patched RTL and bench.
METAL_RTL_SIM = $(addprefix $(METAL_SRC)/,$(RTL_SIM))

reset-check-metal: $(METAL_SRC)/patched
	@mkdir -p $(CHECKS)/metal_reset
	$(call check_sim,reset_check_tb,$(call RESET_SIM,$(METAL_RTL_SIM)),,) \
	  > $(CHECKS)/metal_reset/sim.log 2>&1; echo $$? > $(CHECKS)/metal_reset/sim.log.status
	$(call passed,$(CHECKS)/metal_reset/sim.log,^reset check: passes)

latency-check-metal: $(METAL_SRC)/patched
	@mkdir -p $(CHECKS)/metal_latency
	$(call check_sim,latency_check_tb,$(call LATENCY_SIM,$(METAL_RTL_SIM)),,) \
	  > $(CHECKS)/metal_latency/sim.log 2>&1; echo $$? > $(CHECKS)/metal_latency/sim.log.status
	$(call passed,$(CHECKS)/metal_latency/sim.log,^latency check: passes)

merge-rate-check-metal: $(METAL_SRC)/patched
	$(call merge_rate_run,$(METAL_RTL_SIM),$(CHECKS)/metal_merge_rate,$(METAL_SRC)/)
	$(call passed,$(CHECKS)/metal_merge_rate/sim.log,^merge rate: .* passes)

checks-metal: scan-check-top-metal reset-check-metal latency-check-metal merge-rate-check-metal

.PHONY: scan-check-top-metal reset-check-metal latency-check-metal merge-rate-check-metal checks-metal
