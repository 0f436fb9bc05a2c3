# METAL CHANGE
# IRQ_STATUS.CFG and IRQ_ENABLE.CFG, made on the routed top with metal and
# vias alone from spare cells. The change applies on top of the guard-zone
# change, so its RTL and bench patches are applied after eco.mk's, to a copy
# of build/eco/src under build/metal/src.
METAL := $(BUILD)/metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := eco/metal_rtl.patch eco/metal_bench.patch
METAL_TOP := $(BUILD)/psc_metal_eco

# PATCHED SOURCES
$(STAMPS)/metal-src: FLOW_ENV =
$(STAMPS)/metal-src: $(ECO_SOURCES) $(ECO_PATCHES) $(METAL_PATCHES) FORCE
	$(stamp)

$(METAL_SRC)/patched: $(STAMPS)/metal-src $(ECO_SRC)/patched
	@rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do \
	  echo "applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; done
	@! find $(METAL_SRC) -name '*.rej' | grep .
	@printf '%s\n' $(ECO_PATCHES) $(METAL_PATCHES) > $@

metal-src: $(METAL_SRC)/patched

METAL_TOP_RTL := $(addprefix $(METAL_SRC)/,$(TOP_RTL) $(WRAPPERS))
$(METAL_TOP_RTL): $(METAL_SRC)/patched ;

# BENCH
# Verilator, as in sign-off's bench check, builds the copy's own file list,
# which binds the partition watch and the late synchronizer. The bench's main
# process becomes one C++ function of some 70,000 lines, which takes minutes to
# compile with optimization, so the bench is built at -O0. The runs then take
# three to seven times as long, under a second for each new one.
METAL_BENCH := $(METAL)/bench
METAL_BENCH_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module psc_tb \
  --build-jobs $(ECO_THREADS) -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0'
METAL_BENCH_VERSION := $(shell verilator --version 2>&1 | head -1)

# A run that overruns this is killed and fails.
METAL_RUN_SECONDS := 300

# Runs of the locked bench, with the guard-zone change's level for the workload
METAL_LOCKED_RUNS := workload workload_alarm96 density merge loadstall core_reset fabric_reset \
  jitter quiet_sea decay128 widening registers floor
METAL_BIT_RUNS := cfg_write cfg_core_reset cfg_pulse cfg_fabric_reset cfg_cut cfg_clear cfg_enable cfg_reset_access \
  cfg_reset_handshake

# metal_bench_build: source folder, object folder
define metal_bench_build
	@rm -rf $(2)
	@mkdir -p $(2)
	cd $(1) && verilator $(METAL_BENCH_OPTIONS) -Mdir $(abspath $(2)) -f tb/files.f > $(abspath $(2))/build.log 2>&1 \
	  || { tail -20 $(abspath $(2))/build.log; exit 1; }
	@test -x $(2)/Vpsc_tb || { echo "$@: no bench in $(2)"; exit 1; }
endef

# metal_run: bench, run name, log folder. One shell command, so that a loop
# can hold it; the log's .status holds the run's exit code, or 1 where the run
# printed no BENCH PASS.
metal_run = mkdir -p $(3); \
  case $(2) in workload_alarm96) args='+test=workload +alarm_level=96';; *) args=+test=$(2);; esac; \
  start=$$(date +%s%N); timeout $(METAL_RUN_SECONDS) $(1) $$args > $(3)/$(2).log 2>&1; status=$$?; \
  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  if [ $$status -eq 0 ] && ! grep -q '^BENCH PASS' $(3)/$(2).log; then status=1; fi; echo $$status > $(3)/$(2).log.status; \
  verdict=$$(grep -m1 -E '^BENCH (PASS|FAIL)' $(3)/$(2).log || echo "no verdict, exit $$status"); \
  printf '%s: %s in %d.%03d s\n' $(2) "$$verdict" $$((milliseconds / 1000)) $$((milliseconds % 1000)) \
  | tee $(3)/$(2).log.time

# metal_summary: log folder, run names; one line a run, then the count
define metal_summary
	@passed=0; failed=0; for run in $(2); do \
	  cat $(1)/$$run.log.time; \
	  if [ "$$(cat $(1)/$$run.log.status)" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); \
	    grep -m 5 '^ERROR' $(1)/$$run.log | sed 's/^/  /'; fi; done; \
	  echo "bench: $$passed passed, $$failed failed"; test $$failed -eq 0
endef

# The marker of the patched sources holds only the patches' names, so the
# patches themselves are listed to rebuild the bench when one changes.
$(STAMPS)/metal-bench: FLOW_ENV = $(METAL_BENCH_OPTIONS) $(METAL_BENCH_VERSION)
$(STAMPS)/metal-bench: $(METAL_SRC)/patched $(ECO_PATCHES) $(METAL_PATCHES) FORCE
	$(stamp)

$(METAL_BENCH)/obj/Vpsc_tb: $(STAMPS)/metal-bench
	$(call metal_bench_build,$(METAL_SRC),$(METAL_BENCH)/obj)

METAL_RUN_LOGS := $(foreach run,$(METAL_LOCKED_RUNS) $(METAL_BIT_RUNS),$(METAL_BENCH)/runs/$(run).log)
$(METAL_RUN_LOGS): $(METAL_BENCH)/runs/%.log: $(METAL_BENCH)/obj/Vpsc_tb FORCE
	@$(call metal_run,$<,$*,$(@D))

metal-bench: $(METAL_RUN_LOGS)
	$(call metal_summary,$(METAL_BENCH)/runs,$(METAL_LOCKED_RUNS) $(METAL_BIT_RUNS))

metal-bench-bit: $(foreach run,$(METAL_BIT_RUNS),$(METAL_BENCH)/runs/$(run).log)
	$(call metal_summary,$(METAL_BENCH)/runs,$(METAL_BIT_RUNS))

# PLANTED FAULTS
# Each fault is planted in a copy of the patched RTL, and the new runs must
# fail on it with the line given.
METAL_FAULTS := $(METAL)/faults

# metal_fault: fault name. The fault's sed script, a line of the planted RTL
# and a line that a failed run prints are in the variables named after it.
define metal_fault
	@rm -rf $(METAL_FAULTS)/$(1)
	@mkdir -p $(METAL_FAULTS)/$(1)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_FAULTS)/$(1)/
	sed -i "$(metal_sed_$(1))" $(METAL_FAULTS)/$(1)/rtl/psc_ahb_regs.sv
	@grep -qF "$(metal_planted_$(1))" $(METAL_FAULTS)/$(1)/rtl/psc_ahb_regs.sv || { echo "$@: the fault was not planted"; exit 1; }
	$(call metal_bench_build,$(METAL_FAULTS)/$(1),$(METAL_FAULTS)/$(1)/obj)
	@for run in $(METAL_BIT_RUNS); do $(call metal_run,$(METAL_FAULTS)/$(1)/obj/Vpsc_tb,$$run,$(METAL_FAULTS)/$(1)/runs); done
	@cat $(addprefix $(METAL_FAULTS)/$(1)/runs/,$(addsuffix .log,$(METAL_BIT_RUNS))) > $(METAL_FAULTS)/$(1)/runs.log
	@cat $(addprefix $(METAL_FAULTS)/$(1)/runs/,$(addsuffix .log.status,$(METAL_BIT_RUNS))) | sort -n | tail -1 \
	  > $(METAL_FAULTS)/$(1)/runs.log.status
	$(call refuted,$(METAL_FAULTS)/$(1)/runs.log,$(metal_failure_$(1)))
endef

# The bit is never set.
metal_sed_never_set := s/^      if (cfg_rise) begin$$/      if (1'b0) begin/
metal_planted_never_set := if (1'b0) begin
metal_failure_never_set := cfg_write: end of the transfer: register 01c reads 00000000

# A write of 1 to the bit wins over a rise in the same cycle.
metal_clear := data_write & (data_index == INDEX_IRQ_STATUS) & ahb_hwdata[1]
metal_sed_clear_wins := s/^      if (cfg_rise) begin$$/      if (cfg_rise \& !($(subst &,\&,$(metal_clear)))) begin/
metal_planted_clear_wins := if (cfg_rise & !($(metal_clear))) begin
metal_failure_clear_wins := cfg_clear: offset 0, irq never rose

# A fabric reset leaves IRQ_ENABLE.CFG set.
metal_sed_enable_kept := s/^      cfg_enable <= 1'b0;$$/      cfg_enable <= cfg_enable;/
metal_planted_enable_kept := cfg_enable <= cfg_enable;
metal_failure_enable_kept := cfg_reset_handshake: reset values, reset at edge 1 after the acknowledge: after the release: register 020 reads 00000002

# The first history register follows CFG_SYNCED through a fabric reset, as a spare
# flop with its reset pin left on the tie net would. Where acknowledge_sync falls at
# the last hclk edge of the reset, it holds the 0 of CFG_SYNCED before that edge, and
# the release is taken as a rise. Only the resets at the latest phase show it.
metal_sed_history_unreset := s/^      cfg_history_n <= 1'b0;$$/      cfg_history_n <= !synced;/
metal_planted_history_unreset := cfg_history_n <= !synced;
metal_failure_history_unreset := cfg_reset_handshake: reset values, reset at edge 2 after the acknowledge: after the release: register 01c reads 00000002

metal-bench-fault-never-set: $(METAL_SRC)/patched
	$(call metal_fault,never_set)

metal-bench-fault-clear-wins: $(METAL_SRC)/patched
	$(call metal_fault,clear_wins)

metal-bench-fault-enable-kept: $(METAL_SRC)/patched
	$(call metal_fault,enable_kept)

metal-bench-fault-history-unreset: $(METAL_SRC)/patched
	$(call metal_fault,history_unreset)

metal-bench-fault: metal-bench-fault-never-set metal-bench-fault-clear-wins metal-bench-fault-enable-kept \
  metal-bench-fault-history-unreset

clean-metal:
	rm -rf $(METAL) $(METAL_TOP) $(STAMPS)/metal-*

.PHONY: metal-src metal-synth-top metal-bench metal-bench-bit metal-bench-fault metal-bench-fault-never-set \
  metal-bench-fault-clear-wins metal-bench-fault-enable-kept metal-bench-fault-history-unreset clean-metal
