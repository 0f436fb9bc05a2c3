# LATE CHANGE
# The frozen RTL, bench and scripts stay as they are. The change is a patch
# applied to a copy of rtl/, tb/ and tests/ under build/eco/src, and the ECO
# reads only that copy. The partition's ECO starts from its routed database,
# and the top keeps its own routed database with the new partition inside.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_ENGINE := $(BUILD)/psc_engine_eco
ECO_TOP := $(BUILD)/psc_eco

# The frozen databases and views are read as they are and never rebuilt
# from here; make signoff builds them first.
# eco_stamp: frozen files read as they are, with the rule's own prerequisites
define eco_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "$@: no $$file; build the frozen levels first"; exit 1; }; done
	@{ echo '$(TOOL_VERSIONS)'; echo "$(FLOW_ENV)"; sha256sum $(1) $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The ECO runs at a thread count of its own, so that it repeats exactly
# wherever the frozen levels were built. private keeps it off the frozen
# databases that the ECO targets depend on.
ECO_THREADS := 4

# PATCHED SOURCES
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/cells/*.sv tests/*.sv))
$(STAMPS)/eco-src: FLOW_ENV =
$(STAMPS)/eco-src: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(stamp)

$(ECO_SRC)/patched: $(STAMPS)/eco-src
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	@! find $(ECO_SRC) -name '*.rej' | grep .
	@printf '%s\n' $(ECO_PATCHES) > $@

eco-src: $(ECO_SRC)/patched

ECO_ENGINE_RTL := $(addprefix $(ECO_SRC)/,$(ENGINE_RTL) $(WRAPPERS))
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL) $(WRAPPERS))
$(sort $(ECO_ENGINE_RTL) $(ECO_TOP_RTL)): $(ECO_SRC)/patched ;

# SYNTHESIS
# The same script and settings as the frozen partition, on the patched RTL.
$(STAMPS)/eco-synth-engine: $(ECO_ENGINE_RTL) constraints/psc_engine.sdc tools/synth.tcl tools/tools.mk $(SRAM_LIBS) FORCE
	$(stamp)
$(STAMPS)/eco-synth-engine: FLOW_ENV =

$(ECO_ENGINE)/synth.v: private THREADS = $(ECO_THREADS)
$(ECO_ENGINE)/synth.v: $(STAMPS)/eco-synth-engine
	$(call synthesize,psc_engine,$(ECO_ENGINE_RTL),,constraints/psc_engine.sdc,$@,$(ECO_ENGINE)/reports)
	@$(call count_cells,$@) > $(ECO_ENGINE)/reports/synth_count.txt
	@cat $(ECO_ENGINE)/reports/synth_count.txt

eco-synth-engine: $(ECO_ENGINE)/synth.v

.PHONY: eco-src eco-synth-engine

# PARTITION ECO
# From the frozen routed database, with the frozen settings and constraints
# and both corners' libraries as the routed stages load them. The stage
# also writes the sign-off comparison with the frozen layout, with the
# frozen cells that it removed, resized or moved.
ECO_ENGINE_COMMON := flow/common/open.tcl $(LAYOUT_HOOKS) flow/common/save.tcl flow/engine/config constraints/psc_engine.sdc

$(ECO_ENGINE)/10_eco.odb: FLOW_ENV = $(ENGINE_ENV) LIBS='$(LIB_SLOW)' $(ENGINE_TREE) \
  RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
  PATCHED_NETLIST=$(ECO_ENGINE)/synth.v DB_IN=$(ENGINE)/final.odb FROZEN_OUT=$(ECO_ENGINE)/frozen.toml \
  FROZEN_START=$(ENGINE)/final.def FROZEN_KEEP='pins pin_order outline placement' \
  DB_OUT=$(ECO_ENGINE)/10_eco.odb DEF_OUT=$(ECO_ENGINE)/10_eco.def REPORT_DIR=$(ECO_ENGINE)/reports $(ANTENNA_ENV)
$(STAMPS)/eco-engine-10_eco: $(ECO_ENGINE)/synth.v flow/engine/10_eco.tcl flow/engine/eco_netlist.tcl \
  flow/common/scan.tcl flow/engine/eco_config $(ECO_ENGINE_COMMON) $(ANTENNA_SCRIPTS) FORCE
	$(call eco_stamp,$(ENGINE)/final.odb)

$(ECO_ENGINE)/final.odb: FLOW_ENV = $(ENGINE_ENV) LIBS='$(LIB_SLOW)' $(ENGINE_TREE) \
  DB_IN=$(ECO_ENGINE)/10_eco.odb DB_OUT=$(ECO_ENGINE)/final.odb DEF_OUT=$(ECO_ENGINE)/final.def \
  REPORT_DIR=$(ECO_ENGINE)/reports NETLIST_OUT=$(ECO_ENGINE)/final.v
$(STAMPS)/eco-engine-final: $(ECO_ENGINE)/10_eco.odb flow/engine/final.tcl flow/common/spares.tcl $(ECO_ENGINE_COMMON) FORCE
	$(stamp)

$(ECO_ENGINE)/%.odb: private THREADS = $(ECO_THREADS)
$(ECO_ENGINE)/%.odb: $(STAMPS)/eco-engine-%
	@mkdir -p $(ECO_ENGINE)/reports
	$(call run_layout,flow/engine/$*.tcl,$(ECO_ENGINE)/logs/$*.log)

# The final stage writes the DEF and the netlist beside its database.
$(ECO_ENGINE)/final.def $(ECO_ENGINE)/final.v: $(ECO_ENGINE)/final.odb ;

# EQUIVALENCE
# The ECO's routed netlist against the patched RTL, set up as the placed
# partition's check in CI: chains stitched, scan_en held at 0 and the scan
# outputs left out on both sides.
ECO_ENGINE_EQUIVALENCE := $(ECO_ENGINE)/equivalence
$(ECO_ENGINE_EQUIVALENCE)/equivalent: FLOW_ENV = DB_IN=$(ECO_ENGINE)/final.odb SCAN_OUTPUT=scan_out \
  NETLIST_OUT=$(ECO_ENGINE_EQUIVALENCE)/in/routed.v NETLIST_CUT=$(ECO_ENGINE_EQUIVALENCE)/in/netlist.v \
  EQUIVALENCE_CHECKER='$(EQUIV_VERSION)'
$(STAMPS)/eco-engine-equivalence: $(ECO_ENGINE)/final.odb $(ECO_ENGINE_RTL) scripts/equivalence_netlist.tcl tools/tools.mk $(LIB_SLOW) FORCE
	$(stamp)
$(ECO_ENGINE_EQUIVALENCE)/equivalent: private THREADS = $(ECO_THREADS)
$(ECO_ENGINE_EQUIVALENCE)/equivalent: $(STAMPS)/eco-engine-equivalence
	@rm -rf $(ECO_ENGINE_EQUIVALENCE)
	@mkdir -p $(ECO_ENGINE_EQUIVALENCE)/in
	$(call run_layout,scripts/equivalence_netlist.tcl,$(ECO_ENGINE)/logs/equivalence_netlist.log)
	$(call write_reference,psc_engine,$(ECO_ENGINE_RTL),scan_out,$(ECO_ENGINE_EQUIVALENCE)/in/reference.v)
	$(call prove_equivalent,psc_engine,$(ECO_ENGINE_EQUIVALENCE),clk,scan_en=0,$(ENGINE_EQUIVALENCE_SECONDS))
	@cp $(ECO_ENGINE_EQUIVALENCE)/result.txt $@

eco-engine-equivalence: $(ECO_ENGINE_EQUIVALENCE)/equivalent

# The frozen routed netlist, which lacks the floor, against the patched RTL
# must fail the same proof.
ECO_ENGINE_FAULT := $(ECO)/faults/equivalence
$(ECO_ENGINE_FAULT)/proved: FLOW_ENV = DB_IN=$(ENGINE)/final.odb SCAN_OUTPUT=scan_out \
  NETLIST_OUT=$(ECO_ENGINE_FAULT)/in/routed.v NETLIST_CUT=$(ECO_ENGINE_FAULT)/in/netlist.v
$(ECO_ENGINE_FAULT)/proved: private THREADS = $(ECO_THREADS)
$(ECO_ENGINE_FAULT)/proved: $(ECO_ENGINE_RTL) FORCE
	$(call require,$(ENGINE)/final.odb)
	@rm -rf $(ECO_ENGINE_FAULT)
	@mkdir -p $(ECO_ENGINE_FAULT)/in
	$(call run_layout,scripts/equivalence_netlist.tcl,$(ECO_ENGINE_FAULT)/netlist.log)
	$(call write_reference,psc_engine,$(ECO_ENGINE_RTL),scan_out,$(ECO_ENGINE_FAULT)/in/reference.v)
	$(call prove_equivalent,psc_engine,$(ECO_ENGINE_FAULT),clk,scan_en=0,$(ENGINE_EQUIVALENCE_SECONDS))
	@touch $@

eco-engine-equivalence-fault:
	@! $(MAKE) --no-print-directory $(ECO_ENGINE_FAULT)/proved > $(ECO)/faults.log 2>&1 \
	  || { tail -5 $(ECO)/faults.log; echo "$@: the frozen netlist passed as the patched RTL"; exit 1; }
	@grep -q '^equivalence of psc_engine: exit [1-9]' $(ECO_ENGINE_FAULT)/result.txt \
	  || { tail -5 $(ECO)/faults.log; echo "$@: the proof stopped before a verdict"; exit 1; }
	@cat $(ECO_ENGINE_FAULT)/result.txt
	@echo "$@: the check failed on the frozen netlist, as it must"

.PHONY: eco-engine-equivalence eco-engine-equivalence-fault

# PARTITION GDS
$(STAMPS)/eco-engine-gds: FLOW_ENV =
$(STAMPS)/eco-engine-gds: $(ECO_ENGINE)/final.odb flow/common/gds.py $(CELL_GDS) $(LAYOUT_TECH) FORCE
	$(stamp)
$(ECO_ENGINE)/final.gds: $(STAMPS)/eco-engine-gds
	$(call stream_layout,psc_engine,$(ECO_ENGINE)/final.def,$(CELL_GDS),$@,$(ECO_ENGINE)/logs/gds.log)

# PARTITION REPORTS
# The routed partition at each corner, as for the frozen one.
ECO_ENGINE_FINAL := $(ECO_ENGINE)/final.odb
ECO_ENGINE_REPORTS := $(foreach corner,ss tt ff,$(ECO_ENGINE)/reports/routed_$(corner).txt)
$(STAMPS)/eco-engine-routed-%: $(ECO_ENGINE_FINAL) $(ECO_ENGINE_COMMON) flow/engine/report.tcl FORCE
	$(stamp)
$(ECO_ENGINE)/reports/routed_ss.txt: FLOW_ENV = $(ENGINE_ENV) LIBS='$(LIB_SLOW)' CORNER=ss_100C_1v60 CLOCK_TREE_BUILT=1 \
  RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre DB_IN=$(ECO_ENGINE_FINAL) REPORT=$@
$(ECO_ENGINE)/reports/routed_tt.txt: FLOW_ENV = $(ENGINE_ENV) LIBS='$(LIB_TYPICAL)' CORNER=tt_025C_1v80 CLOCK_TREE_BUILT=1 \
  RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre DB_IN=$(ECO_ENGINE_FINAL) REPORT=$@
$(ECO_ENGINE)/reports/routed_ff.txt: FLOW_ENV = $(ENGINE_ENV) LIBS='$(LIB_FAST)' CORNER=ff_n40C_1v95 CLOCK_TREE_BUILT=1 \
  RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre DB_IN=$(ECO_ENGINE_FINAL) REPORT=$@
$(ECO_ENGINE)/reports/routed_%.txt: private THREADS = $(ECO_THREADS)
$(ECO_ENGINE)/reports/routed_%.txt: $(STAMPS)/eco-engine-routed-%
	$(call run_layout,flow/engine/report.tcl,$(ECO_ENGINE)/logs/routed_$*.log)

# PARTITION VIEWS
# One session a corner, each with its own RC rules, as for the frozen views.
ECO_ENGINE_VIEWS := $(ECO_ENGINE)/views/psc_engine.lef \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_ENGINE)/views/psc_engine_$(corner).lib)
$(ECO_ENGINE)/views/psc_engine.lef: FLOW_ENV = $(ENGINE_ENV) LIBS='$(LIB_SLOW)' CLOCK_TREE_BUILT=1 DB_IN=$(ECO_ENGINE_FINAL) VIEW=$@
$(ECO_ENGINE)/views/psc_engine_ss_100C_1v60.lib: VIEW_LIB = $(LIB_SLOW)
$(ECO_ENGINE)/views/psc_engine_ss_100C_1v60.lib: VIEW_RC = max
$(ECO_ENGINE)/views/psc_engine_tt_025C_1v80.lib: VIEW_LIB = $(LIB_TYPICAL)
$(ECO_ENGINE)/views/psc_engine_tt_025C_1v80.lib: VIEW_RC = nom
$(ECO_ENGINE)/views/psc_engine_ff_n40C_1v95.lib: VIEW_LIB = $(LIB_FAST)
$(ECO_ENGINE)/views/psc_engine_ff_n40C_1v95.lib: VIEW_RC = min
$(ECO_ENGINE)/views/psc_engine_%.lib: FLOW_ENV = $(ENGINE_ENV) LIBS='$(VIEW_LIB)' SDC_NO_DRIVERS=1 CLOCK_TREE_BUILT=1 \
  RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.$(VIEW_RC).calibre \
  CORNER=$(patsubst $(ECO_ENGINE)/views/psc_engine_%.lib,%,$@) DB_IN=$(ECO_ENGINE_FINAL) VIEW=$@
$(STAMPS)/eco-engine-view-%: $(ECO_ENGINE_FINAL) $(ECO_ENGINE_COMMON) flow/engine/views.tcl FORCE
	$(stamp)
$(ECO_ENGINE)/views/%: private THREADS = $(ECO_THREADS)
$(ECO_ENGINE)/views/%: $(STAMPS)/eco-engine-view-%
	@mkdir -p $(@D)
	$(call run_layout,flow/engine/views.tcl,$(ECO_ENGINE)/logs/view_$*.log)

# TOP
# The partition keeps its outline and pins, so the top keeps its routed
# database. Its database, DEF and netlist are copies of the frozen ones, and its GDS takes the
# ECO's partition in place of the frozen one. The top's RTL is not patched and
# reads the partition's only for its ports, so its synthesis stands too.
$(STAMPS)/eco-top-%: FLOW_ENV =
$(STAMPS)/eco-top-%: FORCE
	$(call eco_stamp,$(TOP)/$*)
$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/synth.v: $(ECO_TOP)/%: $(STAMPS)/eco-top-%
	@mkdir -p $(@D)
	cp $(TOP)/$* $@

ECO_ENGINE_LEF := $(ECO_ENGINE)/views/psc_engine.lef
$(STAMPS)/eco-top-gds: FLOW_ENV =
$(STAMPS)/eco-top-gds: $(ECO_TOP)/final.def flow/top/gds.py $(CELL_GDS) $(SRAM_GDS) $(ECO_ENGINE)/final.gds $(SRAM_LEFS) \
  $(ECO_ENGINE_LEF) $(LAYOUT_TECH) FORCE
	$(stamp)
$(ECO_TOP)/final.gds: $(STAMPS)/eco-top-gds
	@mkdir -p $(ECO_TOP)/logs
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/top/gds.py -rd design=psc -rd def_in=$(ECO_TOP)/final.def \
	  -rd lefs='$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(ECO_ENGINE_LEF))' \
	  -rd cell_gds='$(CELL_GDS) $(SRAM_GDS)' -rd partition=psc_engine -rd partition_gds=$(ECO_ENGINE)/final.gds \
	  -rd tech=$(LAYOUT_TECH) -rd gds_out=$@ > $(ECO_TOP)/logs/gds.log 2>&1 || { tail -20 $(ECO_TOP)/logs/gds.log; exit 1; }

# TOP TIMING
# The routed top with extracted wires, against the partition's frozen views
# and then its ECO views: setup at the slow corner, hold at the fast one.
# top_timing: views folder, corner, library, RC side
define top_timing
$(ECO_TOP)/reports/$(1)_$(2).txt: FLOW_ENV = $$(TOP_ENV) \
  LIBS='$(3) $$(SRAM_LIBS) $(if $(filter frozen,$(1)),$(ENGINE),$(ECO_ENGINE))/views/psc_engine_$(2).lib' \
  CORNER=$(2) CLOCK_TREE_BUILT=1 RC_RULES=$$(RC_RULES_DIR)/rules.openrcx.sky130A.$(4).calibre \
  DB_IN=$$(TOP)/final.odb REPORT=$$@
$(STAMPS)/eco-top-$(1)-$(2): $(if $(filter eco,$(1)),$(ECO_ENGINE)/views/psc_engine_$(2).lib) \
  $$(SRAM_LIBS) $$(TOP_COMMON) flow/engine/report.tcl FORCE
	$$(call eco_stamp,$$(TOP)/final.odb $(if $(filter frozen,$(1)),$(ENGINE)/views/psc_engine_$(2).lib))
$(ECO_TOP)/reports/$(1)_$(2).txt: private THREADS = $$(ECO_THREADS)
$(ECO_TOP)/reports/$(1)_$(2).txt: $$(STAMPS)/eco-top-$(1)-$(2)
	@mkdir -p $$(@D)
	$$(call run_layout,flow/engine/report.tcl,$(ECO_TOP)/logs/$(1)_$(2).log)
endef
$(eval $(call top_timing,frozen,ss_100C_1v60,$(LIB_SLOW),max))
$(eval $(call top_timing,frozen,ff_n40C_1v95,$(LIB_FAST),min))
$(eval $(call top_timing,eco,ss_100C_1v60,$(LIB_SLOW),max))
$(eval $(call top_timing,eco,ff_n40C_1v95,$(LIB_FAST),min))
ECO_TOP_REPORTS := $(foreach views,frozen eco,$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(ECO_TOP)/reports/$(views)_$(corner).txt))

# SCAN AFTER THE ECO
# The scan shift check of checks.mk on the partition after the ECO, alone and
# inside the top, with the chain lengths that the ECO stage reported.
ECO_SCAN := $(CHECKS)/eco_scan
ECO_SCAN_NETLIST := $(ECO_SCAN)/psc_engine_netlist.v
$(ECO_SCAN_NETLIST): FLOW_ENV = DB_IN=$(ECO_ENGINE)/final.odb NETLIST_OUT=$@
$(STAMPS)/eco-scan-netlist: scripts/scan_netlist.tcl FORCE
	$(call check_stamp,$(ECO_ENGINE)/final.odb)
$(ECO_SCAN_NETLIST): $(STAMPS)/eco-scan-netlist
	@mkdir -p $(@D)
	$(FLOW_ENV) $(call check_layout,scripts/scan_netlist.tcl,$(ECO_SCAN)/scan_netlist.log) > /dev/null 2>&1 \
	  || { tail -20 $(ECO_SCAN)/scan_netlist.log; exit 1; }
	@test -s $@ || { echo "no netlist in $@"; exit 1; }

$(ECO_SCAN)/psc_engine_lengths.args: scripts/scan_lengths.py FORCE
	@mkdir -p $(@D)
	python3 scripts/scan_lengths.py $(ECO_ENGINE)/logs/10_eco.log --bits 4 -o $@

$(ECO_SCAN)/psc_lengths.args: scripts/scan_lengths.py FORCE
	@mkdir -p $(@D)
	python3 scripts/scan_lengths.py $(TOP)/logs/4_place_global.log --bits 21 \
	  --partition-log $(ECO_ENGINE)/logs/10_eco.log --partitions 4 -o $@

scan-check-engine-eco: $(ECO_SCAN_NETLIST) $(ECO_SCAN)/psc_engine_lengths.args
	$(call check_sim,scan_shift_tb,$(subst $(CHECKS)/psc_engine/scan_netlist.v,$<,$(ENGINE_SCAN_SIM)),$(CELL_DEFINES),$(ECO_SCAN)/psc_engine_lengths.args) \
	  > $(ECO_SCAN)/psc_engine_shift.log 2>&1; echo $$? > $(ECO_SCAN)/psc_engine_shift.log.status
	$(call passed,$(ECO_SCAN)/psc_engine_shift.log,^scan: all 4 chains pass)

scan-check-top-eco: $(ECO_SCAN_NETLIST) $(CHECKS)/psc/scan_netlist.v $(ECO_SCAN)/psc_lengths.args
	$(call check_sim,scan_shift_tb,$(subst $(CHECKS)/psc_engine/scan_netlist.v,$<,$(TOP_SCAN_SIM)),$(CELL_DEFINES) SCAN_TOP,$(ECO_SCAN)/psc_lengths.args) \
	  > $(ECO_SCAN)/psc_shift.log 2>&1; echo $$? > $(ECO_SCAN)/psc_shift.log.status
	$(call passed,$(ECO_SCAN)/psc_shift.log,^scan: all 21 chains pass)

scan-check-engine-eco-fault: $(ECO_SCAN_NETLIST) $(ECO_SCAN)/psc_engine_lengths.args
	@mkdir -p $(ECO_SCAN)/fault
	python3 scripts/plant_fault.py scan-link $< $(ECO_SCAN)/fault/psc_engine_netlist.v
	$(call check_sim,scan_shift_tb,$(subst $(CHECKS)/psc_engine/scan_netlist.v,$(ECO_SCAN)/fault/psc_engine_netlist.v,$(ENGINE_SCAN_SIM)),$(CELL_DEFINES),$(ECO_SCAN)/psc_engine_lengths.args) \
	  > $(ECO_SCAN)/fault/psc_engine_shift.log 2>&1; echo $$? > $(ECO_SCAN)/fault/psc_engine_shift.log.status
	$(call refuted,$(ECO_SCAN)/fault/psc_engine_shift.log,^scan: chain [0-9]* FAILS)

# MERGE RATE AFTER THE ECO
# The merge run of checks.mk on the patched RTL and bench.
merge-rate-check-eco: $(ECO_SRC)/patched
	$(call merge_rate_run,$(addprefix $(ECO_SRC)/,$(RTL_SIM)),$(CHECKS)/eco_merge_rate,$(ECO_SRC)/)
	$(call passed,$(CHECKS)/eco_merge_rate/sim.log,^merge rate: .* passes)

# The fault of merge-rate-check-fault, planted in the patched copy.
merge-rate-check-eco-fault: $(ECO_SRC)/patched
	@rm -rf $(FAULTS)/eco_merge_rate
	@mkdir -p $(FAULTS)/eco_merge_rate/rtl
	cp $(ECO_SRC)/rtl/*.sv $(FAULTS)/eco_merge_rate/rtl/
	sed -i 's/if (!paired & (straight | crossed)) begin/if (1'"'"'b0 \& (straight | crossed)) begin/' \
	  $(FAULTS)/eco_merge_rate/rtl/psc_scheduler_stream.sv
	@grep -q "if (1'b0 & (straight | crossed))" $(FAULTS)/eco_merge_rate/rtl/psc_scheduler_stream.sv \
	  || { echo "$@: the fault was not planted"; exit 1; }
	$(call merge_rate_run,$(addprefix $(FAULTS)/eco_merge_rate/rtl/,$(notdir $(RTL_SIM))),$(FAULTS)/eco_merge_rate,$(ECO_SRC)/)
	$(call refuted,$(FAULTS)/eco_merge_rate/sim.log,^merge rate: .* FAILS)

# DECAY LAG AFTER THE ECO
# The patched decay unit holds level + amount per tile buffer one cycle behind
# the level and amount. An assertion in the patched load unit holds that no
# pixel of a buffer is decayed in the cycle that its descriptor is taken or in
# the cycle after. The bench's runs that decay, on the patched RTL and bench,
# where a failed assertion fails the run. The planted fault lets the load unit
# see a take in every cycle after it writes a pixel.
DECAY_LAG := $(CHECKS)/eco_decay_lag
DECAY_LAG_FAULT := $(FAULTS)/eco_decay_lag

# decay_lag_run: RTL folder, log folder, test, its options
define decay_lag_run
	@mkdir -p $(2)
	$(call check_sim,psc_tb,$(patsubst +test=merge,+test=$(3) $(4),$(call MERGE_SIM,$(addprefix $(1)/,$(notdir $(RTL_SIM))),$(ECO_SRC)/)),,) \
	  > $(2)/$(3).log 2>&1; echo $$? > $(2)/$(3).log.status
endef

decay-lag-check-eco: $(ECO_SRC)/patched
	$(call decay_lag_run,$(ECO_SRC)/rtl,$(DECAY_LAG),floor)
	$(call decay_lag_run,$(ECO_SRC)/rtl,$(DECAY_LAG),decay128)
	$(call decay_lag_run,$(ECO_SRC)/rtl,$(DECAY_LAG),workload,+alarm_level=200)
	$(call passed,$(DECAY_LAG)/floor.log,^BENCH PASS)
	$(call passed,$(DECAY_LAG)/decay128.log,^BENCH PASS)
	$(call passed,$(DECAY_LAG)/workload.log,^BENCH PASS)
	@echo "decay lag: no pixel decayed in the cycle of its buffer's take or the cycle after, in 3 runs"

decay-lag-check-eco-fault: $(ECO_SRC)/patched
	@rm -rf $(DECAY_LAG_FAULT)
	@mkdir -p $(DECAY_LAG_FAULT)/rtl
	cp $(ECO_SRC)/rtl/*.sv $(DECAY_LAG_FAULT)/rtl/
	sed -i 's/^    \.take          (take),$$/    .take          (take || load_write_valid),/' $(DECAY_LAG_FAULT)/rtl/psc_engine.sv
	@grep -q 'take || load_write_valid' $(DECAY_LAG_FAULT)/rtl/psc_engine.sv || { echo "$@: the fault was not planted"; exit 1; }
	$(call decay_lag_run,$(DECAY_LAG_FAULT)/rtl,$(DECAY_LAG_FAULT),floor)
	$(call refuted,$(DECAY_LAG_FAULT)/floor.log,$(call sim_assertion_failed,psc_engine_load.sv))

# ANTENNA CHECK
# The partition after the ECO, and the top with the ECO's partition.
antenna-check-eco: $(SRAM_LEFS)
	$(call require,$(ECO_ENGINE)/final.def $(ECO_TOP)/final.def $(ECO_ENGINE_LEF))
	$(call antenna_run,$(ECO_ENGINE)/final.def,,$(CHECKS)/antenna/engine_eco)
	$(call passed,$(CHECKS)/antenna/engine_eco/antenna.log,^antenna check: .* passes)
	$(call antenna_run,$(ECO_TOP)/final.def,$(SRAM_LEFS) $(ECO_ENGINE_LEF),$(CHECKS)/antenna/top_eco)
	$(call passed,$(CHECKS)/antenna/top_eco/antenna.log,^antenna check: .* passes)

checks-eco: scan-check-engine-eco scan-check-top-eco merge-rate-check-eco decay-lag-check-eco antenna-check-eco
checks-fault: scan-check-engine-eco-fault decay-lag-check-eco-fault merge-rate-check-eco-fault

.PHONY: antenna-check-eco scan-check-engine-eco scan-check-top-eco scan-check-engine-eco-fault merge-rate-check-eco checks-eco \
  decay-lag-check-eco decay-lag-check-eco-fault merge-rate-check-eco-fault

# TARGETS
eco-engine: $(ECO_ENGINE)/final.gds $(ECO_ENGINE)/final.v $(ECO_ENGINE_VIEWS) $(ECO_ENGINE_REPORTS) $(ECO_ENGINE_EQUIVALENCE)/equivalent
eco-top: $(ECO_TOP)/synth.v $(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.gds $(ECO_TOP_REPORTS)
eco: eco-engine eco-top

clean-eco:
	rm -rf $(ECO) $(ECO_ENGINE) $(ECO_TOP) $(STAMPS)/eco-*

.PHONY: eco eco-engine eco-top clean-eco
