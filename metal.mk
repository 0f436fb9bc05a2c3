# RELEASE TOP
# The 80 MHz release's top: the late change, the CFG interrupt and the
# binner and scheduler as rtl/ has them, laid out anew from the release's own
# sources (metal_src.mk) by the frozen top's flow, constraints and settings,
# with the partition of the late change. The make of the top finds the
# partition's views through links in a folder of their own and reads them as
# they stand (-o), so that nothing of the partition is built again.
#
# Release 1.2 made the CFG interrupt in metal alone, on its own routed top
# after the late change (flow/top/metal_eco.tcl with flow/top/metal_patch.tcl,
# which names that database's gates). Those scripts run at release 2.0 and
# are not part of this build.
METAL_STAMPS := $(BUILD)/stamps_metal
METAL_CHECKS := $(BUILD)/checks_metal
METAL_ENGINE := $(METAL)/engine
METAL_VARS = TOP=$(METAL_TOP) ENGINE=$(METAL_ENGINE) STAMPS=$(METAL_STAMPS) CHECKS=$(METAL_CHECKS) \
  PICTURES=$(BUILD)/pictures_metal TOP_RTL='$(addprefix $(METAL_SRC)/,$(TOP_RTL))' \
  WRAPPERS='$(addprefix $(METAL_SRC)/,$(WRAPPERS))' ENGINE_PORTS_RTL=$(METAL_SRC)/$(ENGINE_PORTS_RTL)
METAL_ENGINE_FILES := $(patsubst $(ECO_ENGINE)/%,%,$(ECO_ENGINE_VIEWS)) final.gds final.odb final.v
METAL_MAKE = $(MAKE) --no-print-directory $(METAL_VARS) $(addprefix -o $(METAL_ENGINE)/,$(METAL_ENGINE_FILES))

metal-engine-links:
	$(call require,$(addprefix $(ECO_ENGINE)/,$(METAL_ENGINE_FILES)))
	@rm -rf $(METAL_ENGINE)
	@mkdir -p $(METAL_ENGINE)/views
	@for file in $(METAL_ENGINE_FILES); do ln -s $(abspath $(ECO_ENGINE))/$$file $(METAL_ENGINE)/$$file; done

metal-synth-top: $(METAL_SRC)/patched
	$(METAL_MAKE) synth-top

metal-top: $(METAL_SRC)/patched metal-engine-links
	$(METAL_MAKE) top

metal: metal-synth-top metal-top

# The README's picture is the release top's.
metal-pictures-runs:
	$(METAL_MAKE) runs/psc_layout.png

.PHONY: metal metal-synth-top metal-top metal-engine-links metal-pictures-runs

# SCAN OF THE RELEASE TOP
# The routed release top with the partition of the late change, with the
# chain lengths that the top's stitching and the partition's ECO stage
# reported.
METAL_SCAN := $(CHECKS)/metal_scan
$(METAL_SCAN)/psc_netlist.v: FLOW_ENV = DB_IN=$(METAL_TOP)/final.odb NETLIST_OUT=$@
$(STAMPS)/metal-scan-netlist: scripts/scan_netlist.tcl FORCE
	$(call check_stamp,$(METAL_TOP)/final.odb)
$(METAL_SCAN)/psc_netlist.v: $(STAMPS)/metal-scan-netlist
	@mkdir -p $(@D)
	$(FLOW_ENV) $(call check_layout,scripts/scan_netlist.tcl,$(METAL_SCAN)/scan_netlist.log) > /dev/null 2>&1 \
	  || { tail -20 $(METAL_SCAN)/scan_netlist.log; exit 1; }
	@test -s $@ || { echo "no netlist in $@"; exit 1; }

$(METAL_SCAN)/psc_lengths.args: scripts/scan_lengths.py FORCE
	@mkdir -p $(@D)
	python3 scripts/scan_lengths.py $(METAL_TOP)/logs/4_place_global.log --bits 21 \
	  --partition-log $(ECO_ENGINE)/logs/10_eco.log --partitions 4 -o $@

scan-check-top-metal: $(ECO_SCAN_NETLIST) $(METAL_SCAN)/psc_netlist.v $(METAL_SCAN)/psc_lengths.args
	$(call check_sim,scan_shift_tb,$(subst $(CHECKS)/psc/scan_netlist.v,$(METAL_SCAN)/psc_netlist.v,$(subst $(CHECKS)/psc_engine/scan_netlist.v,$<,$(TOP_SCAN_SIM))),$(CELL_DEFINES) SCAN_TOP,$(METAL_SCAN)/psc_lengths.args) \
	  > $(METAL_SCAN)/psc_shift.log 2>&1; echo $$? > $(METAL_SCAN)/psc_shift.log.status
	$(call passed,$(METAL_SCAN)/psc_shift.log,^scan: all 21 chains pass)

# FLOORPLAN AND SPARE CELLS OF THE RELEASE TOP
# The top's own checks of checks.mk and spares.mk in the make of the top.
floorplan-check-top-metal:
	$(METAL_MAKE) floorplan-check-top

spare-check-top-metal:
	$(METAL_MAKE) spare-check-top

antenna-check-top-metal:
	$(METAL_MAKE) antenna-check-top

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

checks-metal: scan-check-top-metal floorplan-check-top-metal spare-check-top-metal reset-check-metal latency-check-metal \
  merge-rate-check-metal antenna-check-top-metal

.PHONY: antenna-check-top-metal scan-check-top-metal floorplan-check-top-metal spare-check-top-metal reset-check-metal latency-check-metal merge-rate-check-metal checks-metal
