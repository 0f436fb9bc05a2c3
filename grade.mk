# 90 MHZ GRADE
# Both levels again from the grade's own sources (grade_src.mk), with their
# own constraints, settings, stamps and build folders. The layout, the own
# checks on layouts and flat timing are release 1.2's rules, run by a make
# of their own on the grade's files, so that release 1.2's targets and
# results stay as they are.
GRADE_ENGINE := $(BUILD)/psc_engine_90mhz
GRADE_TOP := $(BUILD)/psc_90mhz
GRADE_VARS = ENGINE=$(GRADE_ENGINE) TOP=$(GRADE_TOP) STAMPS=$(BUILD)/stamps_90mhz \
  CHECKS=$(BUILD)/checks_90mhz FLAT=$(BUILD)/flat_90mhz PICTURES=$(BUILD)/pictures_90mhz \
  ENGINE_SDC=constraints/psc_engine_90mhz.sdc TOP_SDC=constraints/psc_90mhz.sdc \
  ENGINE_CONFIG=flow/engine/config_90mhz TOP_CONFIG=flow/top/config_90mhz \
  ENGINE_SETTINGS='flow/engine/config flow/engine/config_90mhz' TOP_SETTINGS='flow/top/config flow/top/config_90mhz' \
  ENGINE_RTL='$(GRADE_ENGINE_RTL)' TOP_RTL='$(GRADE_TOP_RTL)' WRAPPERS='$(GRADE_WRAPPERS)' \
  ENGINE_PORTS_RTL=$(GRADE_ENGINE_PORTS_RTL)
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARS)

# Any target of the Makefile on the grade: make grade-engine-place, grade-top,
# grade-flat-timing and so on.
grade-%: $(GRADE_SRC)/patched FORCE
	$(GRADE_MAKE) $*

# TIMING STUDY
# Release 1.2's routed levels timed with the grade's SDCs, no new layout,
# and the failing setup endpoints sorted by class.
STUDY := $(BUILD)/grade/study
$(STUDY)/engine.txt: FLOW_ENV = LEVEL=engine $(ENGINE_ENV) SDC=constraints/psc_engine_90mhz.sdc LIBS='$(LIB_SLOW)' \
  CORNER=ss_100C_1v60 CLOCK_TREE_BUILT=1 RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
  DB_IN=$(ENGINE)/final.odb REPORT=$(STUDY)/engine.txt
$(STUDY)/top.txt: FLOW_ENV = LEVEL=top $(TOP_ENV) SDC=constraints/psc_90mhz.sdc LIBS='$(TOP_LIBS_SLOW)' \
  CORNER=ss_100C_1v60 CLOCK_TREE_BUILT=1 RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
  DB_IN=$(TOP)/final.odb REPORT=$(STUDY)/top.txt
ifdef STUDY_PLACED
$(STUDY)/engine.txt: FLOW_ENV = LEVEL=engine $(ENGINE_ENV) SDC=constraints/psc_engine_90mhz.sdc LIBS='$(LIB_SLOW)' \
  CORNER=ss_100C_1v60 DB_IN=$(ENGINE_PLACED) REPORT=$(STUDY)/engine.txt
$(STUDY)/top.txt: FLOW_ENV = LEVEL=top $(TOP_ENV) SDC=constraints/psc_90mhz.sdc LIBS='$(TOP_LIBS_SLOW)' \
  CORNER=ss_100C_1v60 DB_IN=$(TOP_PLACED) REPORT=$(STUDY)/top.txt
$(STUDY)/engine.txt: $(ENGINE_PLACED) constraints/psc_engine_90mhz.sdc scripts/timing_classes.tcl
$(STUDY)/top.txt: $(TOP_PLACED) $(ENGINE_VIEWS) constraints/psc_90mhz.sdc scripts/timing_classes.tcl
else
$(STUDY)/engine.txt: $(ENGINE)/final.odb constraints/psc_engine_90mhz.sdc scripts/timing_classes.tcl
$(STUDY)/top.txt: $(TOP)/final.odb $(ENGINE_VIEWS) constraints/psc_90mhz.sdc scripts/timing_classes.tcl
endif
$(STUDY)/engine.txt $(STUDY)/top.txt:
	@mkdir -p $(STUDY)
	$(call run_layout,scripts/timing_classes.tcl,$(STUDY)/$(basename $(@F)).log)
	@test -s $@ || { echo "$@: no table written"; exit 1; }
	@cat $@

grade-timing-study: $(STUDY)/engine.txt $(STUDY)/top.txt

# The same table on the grade's own levels, routed and placed. Placed levels
# have wires estimated from placement and ideal clocks.
grade-routed-classes: $(GRADE_SRC)/patched
	$(GRADE_MAKE) STUDY=$(BUILD)/grade/routed $(BUILD)/grade/routed/engine.txt $(BUILD)/grade/routed/top.txt

grade-placed-classes: $(GRADE_SRC)/patched
	$(GRADE_MAKE) STUDY=$(BUILD)/grade/placed STUDY_PLACED=1 $(BUILD)/grade/placed/engine.txt $(BUILD)/grade/placed/top.txt

# PLACED CONGESTION BY REGION
# The grade's placed top against release 1.2's, when its build is at hand:
# make grade-congestion-regions RELEASE_MARKERS=.../congestion.txt.markers
grade-congestion-regions: $(GRADE_SRC)/patched
	$(GRADE_MAKE) $(GRADE_TOP)/reports/congestion.txt
	scripts/congestion_regions.py psc_90mhz=$(GRADE_TOP)/reports/congestion.txt.markers \
	  $(if $(RELEASE_MARKERS),psc=$(RELEASE_MARKERS))

# PIXEL READ CLOCK
# Each pixel SRAM's read clock against its partition's registers in the
# flat design, at both corners. Release 1.2's layout (run G1) chose the
# partition's hold window; the grade's layout is measured the same way.
# pixel_skew: corner, folder of the flat run, top netlist, partition netlist, report
define pixel_skew
	@mkdir -p $(dir $(5))
	$(call require,$(2)/parasitics/psc_$(1).spef $(2)/parasitics/psc_engine_$(1).spef $(3) $(4))
	CORNER=$(1) REPORT=$(5) PARTITIONS='$(FLAT_PARTITIONS)' LIBS='$(call flat_lib,$(1)) $(SRAM_LIBS)' \
	  ENGINE_NETLIST=$(4) TOP_NETLIST=$(3) ENGINE_SPEF=$(2)/parasitics/psc_engine_$(1).spef \
	  TOP_SPEF=$(2)/parasitics/psc_$(1).spef SDC=$(6) SIGNOFF_MODE=func \
	  $(call check_layout,scripts/pixel_skew.tcl,$(basename $(5)).log) > /dev/null 2>&1 \
	  || { tail -20 $(basename $(5)).log; exit 1; }
	@test -s $(5) || { echo "no report in $(5)"; exit 1; }
	@cat $(5)
endef

pixel-skew-release: $(SRAM_LIBS)
	$(call pixel_skew,ff_n40C_1v95,$(FLAT),$(TOP)/final.v,$(ENGINE)/final.v,$(STUDY)/pixel_skew_ff.txt,constraints/psc.sdc)
	$(call pixel_skew,ss_100C_1v60,$(FLAT),$(TOP)/final.v,$(ENGINE)/final.v,$(STUDY)/pixel_skew_ss.txt,constraints/psc.sdc)

pixel-skew-grade: $(SRAM_LIBS)
	$(call pixel_skew,ff_n40C_1v95,$(BUILD)/flat_90mhz,$(GRADE_TOP)/final.v,$(GRADE_ENGINE)/final.v,$(BUILD)/flat_90mhz/pixel_skew_ff.txt,constraints/psc_90mhz.sdc)
	$(call pixel_skew,ss_100C_1v60,$(BUILD)/flat_90mhz,$(GRADE_TOP)/final.v,$(GRADE_ENGINE)/final.v,$(BUILD)/flat_90mhz/pixel_skew_ss.txt,constraints/psc_90mhz.sdc)

# PICTURES
# The routed partition and the routed top of the grade, and their committed
# copies.
GRADE_PICTURES := $(BUILD)/grade/pictures
$(GRADE_PICTURES)/psc_engine_90mhz.png: FLOW_ENV = $(ENGINE_ENV) MACRO_LEFS= DEF_IN=$(GRADE_ENGINE)/final.def IMAGE=$@ IMAGE_WIDTH=800
$(GRADE_PICTURES)/psc_engine_90mhz.png: $(GRADE_ENGINE)/final.def flow/top/picture.tcl
	$(call draw_layout,flow/top/picture.tcl,$(GRADE_PICTURES)/logs/engine.log)
	@test -s $@ || { echo 'no picture in $@'; exit 1; }

runs/psc_engine_90mhz_layout.png: $(GRADE_PICTURES)/psc_engine_90mhz.png
	cp $< $@
runs/psc_90mhz_layout.png: $(GRADE_TOP)/reports/routed.png
	cp $< $@

# The cells by role, as make roles draws them for release 1.2.
grade-pictures-runs: runs/psc_engine_90mhz_layout.png runs/psc_90mhz_layout.png
	$(GRADE_MAKE) ROLES_NAME=psc_90mhz roles
	cp $(BUILD)/pictures_90mhz/psc_roles.png runs/psc_90mhz_roles.png

# The table of cells by role with sign-off's power of each, after a sign-off
# run of psc_90mhz.
grade-roles-power: $(GRADE_SRC)/patched
	$(GRADE_MAKE) ROLES_NAME=psc_90mhz ROLES_POWER=$(BUILD)/signoff/psc_90mhz/power/instances.tsv roles-power

# RTL CHECKS
# Reset, entry latency and merge rate on the grade's sources and bench.
GRADE_RTL_SIM = $(addprefix $(GRADE_SRC)/,$(RTL_SIM))
GRADE_CHECKS := $(BUILD)/checks_90mhz

reset-check-grade: $(GRADE_SRC)/patched
	@mkdir -p $(GRADE_CHECKS)/reset
	$(call check_sim,reset_check_tb,$(call RESET_SIM,$(GRADE_RTL_SIM)),,) \
	  > $(GRADE_CHECKS)/reset/sim.log 2>&1; echo $$? > $(GRADE_CHECKS)/reset/sim.log.status
	$(call passed,$(GRADE_CHECKS)/reset/sim.log,^reset check: passes)

latency-check-grade: $(GRADE_SRC)/patched
	@mkdir -p $(GRADE_CHECKS)/latency
	$(call check_sim,latency_check_tb,$(call LATENCY_SIM,$(GRADE_RTL_SIM)),,) \
	  > $(GRADE_CHECKS)/latency/sim.log 2>&1; echo $$? > $(GRADE_CHECKS)/latency/sim.log.status
	$(call passed,$(GRADE_CHECKS)/latency/sim.log,^latency check: passes)

merge-rate-check-grade: $(GRADE_SRC)/patched
	$(call merge_rate_run,$(GRADE_RTL_SIM),$(GRADE_CHECKS)/merge_rate,$(GRADE_SRC)/)
	$(call passed,$(GRADE_CHECKS)/merge_rate/sim.log,^merge rate: .* passes)

grade-rtl-checks: reset-check-grade latency-check-grade merge-rate-check-grade

# HAND-OFF VIEWS
# Both levels' views by release 1.2's rules in the grade's make, into
# build/handoff/psc_engine_90mhz and build/handoff/psc_90mhz, each checked
# against the grade's limits. The planted faults go to a folder of their own.
grade-handoff:
	$(GRADE_MAKE) handoff-frozen

grade-handoff-fault:
	$(GRADE_MAKE) HANDOFF_FAULTS=$(HANDOFF)/faults_90mhz handoff-fault

# SIGN-OFF OF THE GRADE
# The grade's build and own checks, which make signoff runs after release
# 1.2's and make grade-signoff runs alone. The bench carries the link checks,
# which sign-off's bench leaves out.
define grade_signoff_build
	$(call signoff_step,the grade's sources,$(MAKE) grade-src)
	$(call signoff_step,grade to GDS,$(GRADE_MAKE) synth-engine engine synth-top top)
endef

define grade_signoff_checks
	$(call signoff_check,own checks on the grade's layouts,$(GRADE_MAKE) scan-check-engine scan-check-top floorplan-check antenna-check)
	$(call signoff_check,own checks on the grade's RTL,$(MAKE) grade-rtl-checks)
	$(call signoff_check,the grade's bench with its link checks,$(MAKE) grade-bench)
	$(call signoff_check,load rate of the grade,$(MAKE) grade-load-rate-check)
	$(call signoff_check,flat timing of the grade,$(GRADE_MAKE) flat-timing)
	$(call signoff_check,SRAM read hold of the grade,$(GRADE_MAKE) sram-hold)
	$(call signoff_check,spare cells of the grade,$(GRADE_MAKE) spare-check-engine spare-check-top)
endef

signoff-psc_engine_90mhz:
	$(call signoff_config,sign-off of the grade's partition,psc_engine_90mhz)
signoff-psc_90mhz: signoff-psc_engine_90mhz
	$(call signoff_config,sign-off of the grade's top,psc_90mhz)
GRADE_SIGNOFF_CONFIGS := signoff-psc_engine_90mhz signoff-psc_90mhz

GRADE_SIGNOFF_LOGS := $(BUILD)/signoff/logs_90mhz
grade-signoff: SIGNOFF_LOGS := $(GRADE_SIGNOFF_LOGS)
grade-signoff: SIGNOFF_MISSES := $(GRADE_SIGNOFF_LOGS)/misses.txt
grade-signoff: SIGNOFF_VERDICTS := $(GRADE_SIGNOFF_LOGS)/verdicts.txt
grade-signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_MISSES) $(SIGNOFF_VERDICTS)
	+$(grade_signoff_build)
	+$(grade_signoff_checks)
	+$(call signoff_runs,$(GRADE_SIGNOFF_CONFIGS))
	$(call signoff_summary,grade signoff,$(GRADE_SIGNOFF_CONFIGS))
	@echo "grade signoff: both levels built, checked and SIGNOFF PASS"

.PHONY: grade-congestion-regions grade-handoff grade-handoff-fault grade-pictures-runs grade-roles-power grade-timing-study grade-routed-classes grade-placed-classes pixel-skew-release pixel-skew-grade reset-check-grade latency-check-grade \
  merge-rate-check-grade grade-rtl-checks grade-signoff signoff-psc_engine_90mhz signoff-psc_90mhz
