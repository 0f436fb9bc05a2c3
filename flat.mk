# FLAT TIMING
# Both levels timed as one design: the top's routed netlist with each
# partition linked from its own routed netlist, each level's parasitics
# extracted here once a corner, the SRAMs by their Liberty and the top's SDC.
# The runs read the final databases as they are and never rebuild them.
FLAT := $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := ss_100C_1v60 ff_n40C_1v95
FLAT_PARTITIONS := u_engine0 u_engine1 u_engine2 u_engine3

# Slow corner with maximum RC, fast corner with minimum RC.
flat_lib = $(if $(filter ss_%,$(1)),$(LIB_SLOW),$(LIB_FAST))
flat_rc = $(RC_RULES_DIR)/rules.openrcx.sky130A.$(if $(filter ss_%,$(1)),max,min).calibre

# PARASITICS
# flat_extraction: level, database, corner, folder of the flat run
define flat_extraction
$(STAMPS)/$(notdir $(4))-spef-$(1)-$(3): scripts/flat_extract.tcl FORCE
	$$(call check_stamp,$(2) $(call flat_rc,$(3)))

$(4)/parasitics/$(1)_$(3).spef: $(STAMPS)/$(notdir $(4))-spef-$(1)-$(3)
	@mkdir -p $$(@D)
	DB_IN=$(2) RC_RULES=$(call flat_rc,$(3)) SPEF_OUT=$$@ \
	  $$(call check_layout,scripts/flat_extract.tcl,$(4)/parasitics/$(1)_$(3).log) > /dev/null 2>&1 \
	  || { tail -20 $(4)/parasitics/$(1)_$(3).log; exit 1; }
	@! grep '^\[ERROR' $(4)/parasitics/$(1)_$(3).log
	@test -s $$@ || { echo "$$@: no parasitics written"; exit 1; }
endef
$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_extraction,psc_engine,$(ENGINE)/final.odb,$(corner),$(FLAT)))\
  $(eval $(call flat_extraction,psc,$(TOP)/final.odb,$(corner),$(FLAT))))

# SESSIONS
# One session a mode and corner. The functional sessions also take the SRAM
# read hold check.
# flat_run: mode, corner, folder, top netlist, SDC, and for another pair of
# levels than the frozen one, the partition's netlist and the flat run's folder
# The SRAM read hold check fails an output whose slack at the rising-edge
# launch is under the release's aim.
SRAM_HOLD_AIM := 0.046

define flat_run
	@mkdir -p $(3)
	SIGNOFF_MODE=$(1) CORNER=$(2) OUT_DIR=$(3) PARTITIONS='$(FLAT_PARTITIONS)' \
	  LIBS='$(call flat_lib,$(2)) $(SRAM_LIBS)' ENGINE_NETLIST=$(or $(6),$(ENGINE)/final.v) TOP_NETLIST=$(4) \
	  ENGINE_SPEF=$(or $(7),$(FLAT))/parasitics/psc_engine_$(2).spef TOP_SPEF=$(or $(7),$(FLAT))/parasitics/psc_$(2).spef \
	  SDC=$(5) $(if $(filter func,$(1)),SRAM_HOLD=1 SRAM_HOLD_AIM=$(SRAM_HOLD_AIM)) \
	  $(call check_layout,scripts/flat_timing.tcl,$(3)/session.log) > /dev/null 2>&1 \
	  || { tail -20 $(3)/session.log; echo "$@: the flat session stopped, log $(3)/session.log"; exit 1; }
	@! grep '^\[ERROR' $(3)/session.log
	@test -s $(3)/summary.txt || { echo "$@: no verdict in $(3)/summary.txt"; exit 1; }
endef

# flat_session: mode, corner
define flat_session
$(STAMPS)/flat-$(1)-$(2): scripts/flat_timing.tcl scripts/sram_hold.tcl $(FLAT)/parasitics/psc_engine_$(2).spef \
  $(FLAT)/parasitics/psc_$(2).spef $(SRAM_LIBS) $(TOP_SDC) FORCE
	$$(call check_stamp,$(ENGINE)/final.v $(TOP)/final.v $(call flat_lib,$(2)))

$(FLAT)/$(1)_$(2)/summary.txt: $(STAMPS)/flat-$(1)-$(2)
	$$(call flat_run,$(1),$(2),$(FLAT)/$(1)_$(2),$(TOP)/final.v,$(TOP_SDC))
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# AFTER THE ECO
# The same sessions on the ECO'd partition inside the top as it stands after
# the ECO.
FLAT_ECO := $(BUILD)/flat_eco
$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_extraction,psc_engine,$(ECO_ENGINE)/final.odb,$(corner),$(FLAT_ECO)))\
  $(eval $(call flat_extraction,psc,$(TOP)/final.odb,$(corner),$(FLAT_ECO))))

# flat_eco_session: mode, corner
define flat_eco_session
$(STAMPS)/flat_eco-$(1)-$(2): scripts/flat_timing.tcl scripts/sram_hold.tcl $(FLAT_ECO)/parasitics/psc_engine_$(2).spef \
  $(FLAT_ECO)/parasitics/psc_$(2).spef $(SRAM_LIBS) constraints/psc.sdc FORCE
	$$(call check_stamp,$(ECO_ENGINE)/final.v $(ECO_TOP)/final.v $(call flat_lib,$(2)))

$(FLAT_ECO)/$(1)_$(2)/summary.txt: $(STAMPS)/flat_eco-$(1)-$(2)
	$$(call flat_run,$(1),$(2),$(FLAT_ECO)/$(1)_$(2),$(ECO_TOP)/final.v,constraints/psc.sdc,$(ECO_ENGINE)/final.v,$(FLAT_ECO))
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_eco_session,$(mode),$(corner)))))

FLAT_ECO_SUMMARIES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_ECO)/$(mode)_$(corner)/summary.txt))
FLAT_ECO_SRAM_HOLD := $(foreach corner,$(FLAT_CORNERS),$(FLAT_ECO)/func_$(corner)/sram_hold.txt)

flat-timing-eco: $(FLAT_ECO_SUMMARIES)
	@grep -h '^drivers without parasitics' $^
	@grep -h '^flat timing:' $^ | tee $(FLAT_ECO)/flat_timing.txt
	@test $$(grep -c 'passes$$' $(FLAT_ECO)/flat_timing.txt) -eq $(words $^) \
	  || { echo "flat-timing-eco: failed, worst paths in $(FLAT_ECO)/<mode>_<corner>/paths.txt"; exit 1; }
	@echo "flat-timing-eco: passes"

$(FLAT_ECO)/func_%/sram_hold.txt: $(FLAT_ECO)/func_%/summary.txt
	@test -s $@ || { echo "$@: the session wrote no SRAM read hold report"; exit 1; }

sram-hold-eco: $(FLAT_ECO_SRAM_HOLD)
	@grep -h '^sram read hold:' $^ | tee $(FLAT_ECO)/sram_hold.txt
	@test $$(grep -c 'passes$$' $(FLAT_ECO)/sram_hold.txt) -eq $(words $^) \
	  || { echo "sram-hold-eco: failed, tables in $(FLAT_ECO)/func_<corner>/sram_hold.txt"; exit 1; }
	@echo "sram-hold-eco: passes"

# RELEASE TOP
# The same sessions on the release's top, with the partition of the
# guard-zone change.
FLAT_METAL := $(BUILD)/flat_metal
$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_extraction,psc_engine,$(ECO_ENGINE)/final.odb,$(corner),$(FLAT_METAL)))\
  $(eval $(call flat_extraction,psc,$(METAL_TOP)/final.odb,$(corner),$(FLAT_METAL))))

# flat_metal_session: mode, corner
define flat_metal_session
$(STAMPS)/flat_metal-$(1)-$(2): scripts/flat_timing.tcl scripts/sram_hold.tcl $(FLAT_METAL)/parasitics/psc_engine_$(2).spef \
  $(FLAT_METAL)/parasitics/psc_$(2).spef $(SRAM_LIBS) constraints/psc.sdc FORCE
	$$(call check_stamp,$(ECO_ENGINE)/final.v $(METAL_TOP)/final.v $(call flat_lib,$(2)))

$(FLAT_METAL)/$(1)_$(2)/summary.txt: $(STAMPS)/flat_metal-$(1)-$(2)
	$$(call flat_run,$(1),$(2),$(FLAT_METAL)/$(1)_$(2),$(METAL_TOP)/final.v,constraints/psc.sdc,$(ECO_ENGINE)/final.v,$(FLAT_METAL))
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_metal_session,$(mode),$(corner)))))

FLAT_METAL_SUMMARIES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_METAL)/$(mode)_$(corner)/summary.txt))
FLAT_METAL_SRAM_HOLD := $(foreach corner,$(FLAT_CORNERS),$(FLAT_METAL)/func_$(corner)/sram_hold.txt)

flat-timing-metal: $(FLAT_METAL_SUMMARIES)
	@grep -h '^drivers without parasitics' $^
	@grep -h '^flat timing:' $^ | tee $(FLAT_METAL)/flat_timing.txt
	@test $$(grep -c 'passes$$' $(FLAT_METAL)/flat_timing.txt) -eq $(words $^) \
	  || { echo "flat-timing-metal: failed, worst paths in $(FLAT_METAL)/<mode>_<corner>/paths.txt"; exit 1; }
	@echo "flat-timing-metal: passes"

$(FLAT_METAL)/func_%/sram_hold.txt: $(FLAT_METAL)/func_%/summary.txt
	@test -s $@ || { echo "$@: the session wrote no SRAM read hold report"; exit 1; }

sram-hold-metal: $(FLAT_METAL_SRAM_HOLD)
	@grep -h '^sram read hold:' $^ | tee $(FLAT_METAL)/sram_hold.txt
	@test $$(grep -c 'passes$$' $(FLAT_METAL)/sram_hold.txt) -eq $(words $^) \
	  || { echo "sram-hold-metal: failed, tables in $(FLAT_METAL)/func_<corner>/sram_hold.txt"; exit 1; }
	@echo "sram-hold-metal: passes"

# TARGETS
FLAT_SUMMARIES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner)/summary.txt))
FLAT_SRAM_HOLD := $(foreach corner,$(FLAT_CORNERS),$(FLAT)/func_$(corner)/sram_hold.txt)

flat-timing: $(FLAT_SUMMARIES)
	@cat $(foreach corner,$(FLAT_CORNERS),$(FLAT)/func_$(corner)/latency.txt)
	@grep -h '^drivers without parasitics' $^
	@grep -h '^flat timing:' $^ | tee $(FLAT)/flat_timing.txt
	@test $$(grep -c 'passes$$' $(FLAT)/flat_timing.txt) -eq $(words $^) \
	  || { echo "flat-timing: failed, worst paths in $(FLAT)/<mode>_<corner>/paths.txt"; exit 1; }
	@echo "flat-timing: passes"

$(FLAT)/func_%/sram_hold.txt: $(FLAT)/func_%/summary.txt
	@test -s $@ || { echo "$@: the session wrote no SRAM read hold report"; exit 1; }

sram-hold: $(FLAT_SRAM_HOLD)
	@grep -h '^fix:' $^ || true
	@grep -h '^sram read hold:' $^ | tee $(FLAT)/sram_hold.txt
	@test $$(grep -c 'passes$$' $(FLAT)/sram_hold.txt) -eq $(words $^) \
	  || { echo "sram-hold: failed, tables in $(FLAT)/func_<corner>/sram_hold.txt"; exit 1; }
	@echo "sram-hold: passes"

# PLANTED FAULTS
# The functional SDC with the core clock at 6 ns must fail setup. The top's
# netlist with the pixel SRAM of engine 0 clocked straight from the clk port
# must fail the read hold on that SRAM's outputs, the hazard of a tree that
# clocks the SRAMs ahead of their readers.
FLAT_FAULTS := $(FLAT)/faults
FLAT_FAULT_CORNER := ss_100C_1v60
FLAT_FAULT_READS := $(FLAT)/parasitics/psc_engine_$(FLAT_FAULT_CORNER).spef $(FLAT)/parasitics/psc_$(FLAT_FAULT_CORNER).spef $(SRAM_LIBS)

flat-timing-fault: $(FLAT_FAULT_READS)
	@mkdir -p $(FLAT_FAULTS)/timing
	sed 's/^set core_period 12\.5$$/set core_period 6.0/' constraints/psc.sdc > $(FLAT_FAULTS)/timing/psc.sdc
	@grep -q '^set core_period 6.0$$' $(FLAT_FAULTS)/timing/psc.sdc || { echo "$@: the period was not planted"; exit 1; }
	$(call flat_run,func,$(FLAT_FAULT_CORNER),$(FLAT_FAULTS)/timing,$(TOP)/final.v,$(FLAT_FAULTS)/timing/psc.sdc)
	@grep '^flat timing:' $(FLAT_FAULTS)/timing/summary.txt
	@grep -q '^flat timing:.*setup wns *-.*FAILS$$' $(FLAT_FAULTS)/timing/summary.txt \
	  || { echo "$@: the check passed on a planted fault"; exit 1; }
	@echo "$@: the check failed on the planted fault, as it must"

flat_fault_sram = u_pix_sram0.u_macro
sram-hold-fault: $(FLAT_FAULT_READS)
	@mkdir -p $(FLAT_FAULTS)/sram_hold
	awk '/^ *sky130_sram_[^ ]+ \\$(flat_fault_sram) / { inside = 1 } \
	  inside && /\.clk1\(/ { sub(/\.clk1\([^)]*\)/, ".clk1(clk)"); inside = 0 } { print }' \
	  $(TOP)/final.v > $(FLAT_FAULTS)/sram_hold/psc.v
	@test $$(grep -c '\.clk1(clk)' $(FLAT_FAULTS)/sram_hold/psc.v) -eq 1 || { echo "$@: the clock was not planted"; exit 1; }
	$(call flat_run,func,$(FLAT_FAULT_CORNER),$(FLAT_FAULTS)/sram_hold,$(FLAT_FAULTS)/sram_hold/psc.v,constraints/psc.sdc)
	@grep '^sram read hold:' $(FLAT_FAULTS)/sram_hold/sram_hold.txt
	@grep -q '^sram read hold:.*FAILS$$' $(FLAT_FAULTS)/sram_hold/sram_hold.txt \
	  && grep -q '^fix: $(flat_fault_sram)/dout1' $(FLAT_FAULTS)/sram_hold/sram_hold.txt \
	  || { echo "$@: the check passed on a planted fault"; exit 1; }
	@grep -c '^fix: $(flat_fault_sram)/dout1' $(FLAT_FAULTS)/sram_hold/sram_hold.txt | sed 's/$$/ outputs of $(flat_fault_sram) fail/'
	@echo "$@: the check failed on the planted fault, as it must"

# SIGN-OFF
# Every level from its RTL to GDS, the partition and its views ahead of the
# top, the late change as an ECO of both, the release's top laid out from its
# own sources, and the 90 MHz grade's two levels from their own sources (grade.mk); then the
# project's own checks, and sign-off of each of the seven configurations, each
# partition ahead of its tops. A build step that fails stops the run. A check
# or a sign-off that fails is reported and the rest still run, and the run
# fails at the end. SIGNOFF_FLAGS reaches every sign-off run, for example
# --record. Each run's verdict line is printed at the end, and the run fails
# unless every configuration is SIGNOFF PASS: OPEN, PARTIAL, FAIL, ERROR or no
# verdict line is a miss.
SIGNOFF_FLAGS :=
SIGNOFF_OUT :=
SIGNOFF_LOGS := $(BUILD)/signoff/logs
SIGNOFF_MISSES := $(SIGNOFF_LOGS)/misses.txt
SIGNOFF_VERDICTS := $(SIGNOFF_LOGS)/verdicts.txt

# signoff_step: name, command
define signoff_step
	@echo "== signoff: $(1)"
	$(2) || { echo "signoff: stopped at '$(1)'; '$(2)' failed"; exit 1; }
endef

# signoff_check: name, command
define signoff_check
	@echo "== signoff: $(1)"
	$(2) || echo "$(1)" >> $(SIGNOFF_MISSES)
endef

# signoff_config: name, configuration; the verdict is the run's last SIGNOFF
# line. With SIGNOFF_OUT set, each run writes to a folder of its own there in
# place of build/signoff/NAME.
define signoff_config
	@echo "== signoff: $(1)"
	signoff run signoff/$(2).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/$(2)) \
	  > $(SIGNOFF_LOGS)/$(2).log 2>&1 || true
	@grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF) ' $(SIGNOFF_LOGS)/$(2).log | sed 's/^/  $(2): /' || true
	@verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_LOGS)/$(2).log | tail -1); \
	  echo "$${verdict:-no verdict line for $(2)}" >> $(SIGNOFF_VERDICTS); \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) echo "$(1): $${verdict:-no verdict line}" >> $(SIGNOFF_MISSES);; esac
endef

# signoff_runs: the configuration targets, run side by side as memory allows.
# A make that stops is a miss too, so that the verdicts are still printed.
define signoff_runs
	@test -n '$(SIGNOFF_JOBS)' || { echo "$@: no MemTotal in /proc/meminfo, give SIGNOFF_JOBS=N"; exit 1; }
	@echo "== signoff: $(words $(1)) configurations, $(SIGNOFF_JOBS) side by side"
	$(MAKE) -j $(SIGNOFF_JOBS) --no-print-directory SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' SIGNOFF_OUT=$(SIGNOFF_OUT) \
	  SIGNOFF_LOGS=$(SIGNOFF_LOGS) SIGNOFF_MISSES=$(SIGNOFF_MISSES) SIGNOFF_VERDICTS=$(SIGNOFF_VERDICTS) $(1) \
	  || echo "the sign-off runs' make stopped" >> $(SIGNOFF_MISSES)
endef

# signoff_summary: label, configuration targets
define signoff_summary
	@echo "$(1): verdicts"
	@touch $(SIGNOFF_VERDICTS)
	@sed 's/^/  /' $(SIGNOFF_VERDICTS)
	@count=$$(grep -c '^SIGNOFF ' $(SIGNOFF_VERDICTS)); [ "$$count" -eq $(words $(2)) ] \
	  || echo "$$count verdict lines, $(words $(2)) expected" >> $(SIGNOFF_MISSES)
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "$(1): failed:"; sed 's/^/  /' $(SIGNOFF_MISSES); exit 1; fi
endef

# names of the levels for the closing line
comma := ,
empty :=
space := $(empty) $(empty)
signoff_names = $(subst $(space),$(comma)$(space),$(strip $(patsubst signoff-%,%,$(1))))

# RUNS SIDE BY SIDE
# Every run is counted at the peak of a top-level run, and as many go side by
# side as MemTotal holds after SIGNOFF_RESERVE_KB for the system, at least
# one. Three grade tops side by side on the 47 GB machine lost the router to
# the out-of-memory killer. The peak is the grade top's (psc_90mhz, run G5's
# layout), whose routing check runs beside DRC, LVS and IR drop: the routing
# check alone (signoff run --only routing -j 4, on a copy of G5's build)
# peaked at 12,810,228 kB over all its processes, the router 11,181,180 kB of
# it (time -v), and G5's own DRC log reads 5,576 MB (5,709,824 kB) at its
# peak, 18,520,052 kB together. LVS and IR drop were not measured and are
# left to the reserve. On 49,487,516 kB this gives two runs.
SIGNOFF_RUN_PEAK_KB := 18520000
SIGNOFF_RESERVE_KB := 4000000
SIGNOFF_JOBS := $(shell awk '/^MemTotal:/ { jobs = int(($$2 - $(SIGNOFF_RESERVE_KB)) / $(SIGNOFF_RUN_PEAK_KB)); \
  print (jobs < 1 ? 1 : jobs) }' /proc/meminfo 2>/dev/null)
SIGNOFF_THREADS := 6

# CONFIGURATIONS
# The grade's two stand in grade.mk.
signoff-psc_engine:
	$(call signoff_config,sign-off of the partition,psc_engine)
signoff-psc: signoff-psc_engine
	$(call signoff_config,sign-off of the top,psc)
signoff-psc_engine_eco: signoff-psc_engine
	$(call signoff_config,sign-off of the partition's ECO,psc_engine_eco)
signoff-psc_eco: signoff-psc_engine_eco
	$(call signoff_config,sign-off of the top with the ECO,psc_eco)
signoff-psc_metal_eco: signoff-psc_engine_eco
	$(call signoff_config,sign-off of the release top,psc_metal_eco)
SIGNOFF_CONFIGS := signoff-psc_engine signoff-psc_engine_eco signoff-psc signoff-psc_eco signoff-psc_metal_eco \
  signoff-psc_engine_90mhz signoff-psc_90mhz

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_MISSES) $(SIGNOFF_VERDICTS)
	$(call signoff_step,partition to GDS and views,$(MAKE) synth-engine engine)
	$(call signoff_step,top to GDS,$(MAKE) synth-top top)
	$(call signoff_step,late change as an ECO of both levels,$(MAKE) eco)
	$(call signoff_step,release top to GDS,$(MAKE) metal)
	+$(grade_signoff_build)
	$(call signoff_check,own checks,$(MAKE) checks)
	$(call signoff_check,own checks after the ECO,$(MAKE) checks-eco)
	$(call signoff_check,own checks of the release top,$(MAKE) checks-metal)
	$(call signoff_check,flat timing,$(MAKE) flat-timing)
	$(call signoff_check,SRAM read hold,$(MAKE) sram-hold)
	$(call signoff_check,flat timing after the ECO,$(MAKE) flat-timing-eco)
	$(call signoff_check,SRAM read hold after the ECO,$(MAKE) sram-hold-eco)
	$(call signoff_check,flat timing of the release top,$(MAKE) flat-timing-metal)
	$(call signoff_check,SRAM read hold of the release top,$(MAKE) sram-hold-metal)
	$(call signoff_check,spare cells of both levels,$(MAKE) spare-check-engine spare-check-top)
	+$(grade_signoff_checks)
	+$(call signoff_runs,$(SIGNOFF_CONFIGS))
	$(call signoff_summary,signoff,$(SIGNOFF_CONFIGS))
	@echo "signoff: $(call signoff_names,$(SIGNOFF_CONFIGS)) built, checked and SIGNOFF PASS"

# RELEASE BARS
# The seven configurations again with --release, on the build as make signoff
# left it, each in a folder of its own under build/signoff/release. The full
# runs' reports stay where the tops' levels check reads them. The record check
# holds each run to runs/signoff.csv, so the build must be the one whose
# figures were recorded (make signoff SIGNOFF_FLAGS=--record).
SIGNOFF_RELEASE := $(BUILD)/signoff/release

# The flag is kept when SIGNOFF_FLAGS is given on the command line.
signoff-release: override SIGNOFF_FLAGS := $(strip --release $(SIGNOFF_FLAGS))
signoff-release: SIGNOFF_OUT := $(SIGNOFF_RELEASE)
signoff-release: SIGNOFF_LOGS := $(SIGNOFF_RELEASE)/logs
signoff-release: SIGNOFF_MISSES := $(SIGNOFF_RELEASE)/logs/misses.txt
signoff-release: SIGNOFF_VERDICTS := $(SIGNOFF_RELEASE)/logs/verdicts.txt
signoff-release:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_MISSES) $(SIGNOFF_VERDICTS)
	+$(call signoff_runs,$(SIGNOFF_CONFIGS))
	$(call signoff_summary,signoff-release,$(SIGNOFF_CONFIGS))
	@echo "signoff-release: $(call signoff_names,$(SIGNOFF_CONFIGS)) SIGNOFF PASS with --release"

.PHONY: $(SIGNOFF_CONFIGS) flat-timing sram-hold flat-timing-eco sram-hold-eco flat-timing-metal sram-hold-metal flat-timing-fault sram-hold-fault \
  signoff signoff-release
