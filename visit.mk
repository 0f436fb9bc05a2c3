# VISIT RUNS
# The visit testbench (tb/psc_visit_tb.sv) on three copies of the RTL, each at
# 48 and 32 open bins: rtl/ as it is (psc), release 1.2's patched copy
# (psc_metal_eco, build/metal/src) and the 90 MHz grade's copy (psc_90mhz,
# build/grade/src) at the grade's period. The bench takes its RTL, the clock
# gate's model and the locked bench files from the copy, and its own two files
# from tb/.
VISIT := $(BUILD)/visit
VISIT_RUNS := visit_order background_wait scan128 walk_open_bin fast_scans
VISIT_COPIES := psc psc_metal_eco psc_90mhz
VISIT_BINS := 48 32
VISIT_BENCH_FILES := tb/psc_visit_model.sv tb/psc_visit_tb.sv
VISIT_LOCKED_FILES := tb/psc_tb_pkg.sv tb/psc_model.sv tb/psc_tb_memory.sv
VISIT_CLOCK_GATE := tb/cells/sky130_fd_sc_hd__sdlclkp_1.sv

VISIT_SOURCE_psc := .
VISIT_SOURCE_psc_metal_eco := $(METAL_SRC)
VISIT_SOURCE_psc_90mhz := $(GRADE_SRC)
VISIT_PERIOD_psc := 12.500
VISIT_PERIOD_psc_metal_eco := 12.500
VISIT_PERIOD_psc_90mhz := $(GRADE_PERIOD_NS)
VISIT_INPUTS_psc := $(ENGINE_RTL) $(WRAPPERS) $(TOP_RTL) $(VISIT_CLOCK_GATE) $(VISIT_LOCKED_FILES) tb/files.f
VISIT_INPUTS_psc_metal_eco := $(METAL_SRC)/patched $(filter rtl/% tb/%,$(ECO_SOURCES)) $(ECO_PATCHES) $(METAL_PATCHES)
VISIT_INPUTS_psc_90mhz := $(GRADE_SRC)/patched $(filter rtl/% tb/%,$(ECO_SOURCES)) $(ECO_PATCHES) $(METAL_PATCHES) \
  $(GRADE_PATCHES)

# The kit's SRAM models print every access, some ten lines a cycle, which the
# long runs cannot afford. The bench reads copies with VERBOSE at 0.
VISIT_SRAMS := $(foreach macro,$(SRAM_MACROS),$(VISIT)/sram/$(macro).v)

$(VISIT)/sram/%.v: $(SRAM_DIR)/verilog/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	@grep -q 'parameter VERBOSE = 0 ;' $@ || { echo "$@: no VERBOSE parameter in $<"; rm -f $@; exit 1; }

# BENCH
# Verilator, optimized, since the runs with the walk last 300,000 cycles and
# more: about 9,000 cycles a second at -O1 against 1,600 at -O0.
VISIT_BENCH_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module psc_visit_tb \
  --build-jobs $(ECO_THREADS) -MAKEFLAGS 'OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1'

# visit_bench_build: source folder, object folder, bin count
define visit_bench_build
	@rm -rf $(2)
	@mkdir -p $(2)
	@{ grep '^rtl/' $(1)/tb/files.f | sed 's|^|$(1)/|'; printf '%s\n' $(VISIT_SRAMS) $(1)/$(VISIT_CLOCK_GATE) \
	  $(addprefix $(1)/,$(VISIT_LOCKED_FILES)) $(VISIT_BENCH_FILES); } > $(2)/files.f
	@test $$(grep -c '/rtl/' $(2)/files.f) -gt 20 || { echo "$@: no RTL listed in $(1)/tb/files.f"; exit 1; }
	verilator $(VISIT_BENCH_OPTIONS) -GBINS=$(3) -Mdir $(2) -f $(2)/files.f \
	  > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
	@test -x $(2)/Vpsc_visit_tb || { echo "$@: no bench in $(2)"; exit 1; }
endef

# A run that overruns this is killed and fails. Where scan starts wait for the
# walk, fast_scans needs two rounds of it, some 600,000 cycles.
VISIT_RUN_SECONDS := 900

# visit_run: bench, run name, log folder, clk period, label. One shell command.
# The log's .status holds 0 only for exit 0 with BENCH PASS, at the period and
# bin count asked for; the .line is the run's line of the summary.
visit_run = mkdir -p $(3); start=$$(date +%s%N); \
  timeout $(VISIT_RUN_SECONDS) $(1) +test=$(2) +period_ns=$(4) > $(3)/$(2).log 2>&1; status=$$?; \
  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  bins=$$(echo $(5) | awk '{ print $$2 }'); \
  grep -q "^run $(2), $$bins bins, seed 1, clk period $(4) ns$$" $(3)/$(2).log || status=2; \
  if [ $$status -eq 0 ] && ! grep -q '^BENCH PASS' $(3)/$(2).log; then status=1; fi; echo $$status > $(3)/$(2).log.status; \
  verdict=$$(grep -m1 -E '^BENCH (PASS|FAIL)' $(3)/$(2).log || echo "no verdict, exit $$status"); \
  cycles=$$(sed -n 's/^run $(2) ends after \([0-9]*\) cycles.*/\1/p' $(3)/$(2).log); \
  pixel=$$(sed -n 's/^visit: $(2) \(pixel .*\)/\1/p' $(3)/$(2).log); \
  printf '%-15s %-13s %2s bins: %s, %s cycles, %s, %d.%03d s\n' $(2) $(5) "$$verdict" "$${cycles:-no count of}" \
    "$${pixel:-no pixel read}" $$((milliseconds / 1000)) $$((milliseconds % 1000)) > $(3)/$(2).log.line

# visit_summary: log files; one line a run, then the count
define visit_summary
	@passed=0; failed=0; for log in $(1); do \
	  cat $$log.line; \
	  if [ "$$(cat $$log.status)" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); \
	    grep -m 3 '^ERROR' $$log | sed 's/^/  /'; fi; done; \
	  echo "visit: $$passed passed, $$failed failed"; test $$failed -eq 0
endef

# visit_copy: copy, bin count. The stamp, bench and run rules of one bench.
define visit_copy
$(VISIT)/stamps/$(1)_$(2): FLOW_ENV = $(VISIT_BENCH_OPTIONS) $(METAL_BENCH_VERSION) BINS=$(2)
$(VISIT)/stamps/$(1)_$(2): $(VISIT_INPUTS_$(1)) $(VISIT_BENCH_FILES) $(VISIT_SRAMS) FORCE
	$$(stamp)

$(VISIT)/$(1)_$(2)/obj/Vpsc_visit_tb: $(VISIT)/stamps/$(1)_$(2)
	$$(call visit_bench_build,$(VISIT_SOURCE_$(1)),$(VISIT)/$(1)_$(2)/obj,$(2))

$(VISIT)/$(1)_$(2)/runs/%.log: $(VISIT)/$(1)_$(2)/obj/Vpsc_visit_tb FORCE
	@$$(call visit_run,$$<,$$*,$$(@D),$(VISIT_PERIOD_$(1)),$(1) $(2))
endef
$(foreach copy,$(VISIT_COPIES),$(foreach bins,$(VISIT_BINS),$(eval $(call visit_copy,$(copy),$(bins)))))

# TARGETS
# The benches are built one at a time and then run four at a time. CI takes
# every run on rtl/ at 48 bins and the two short ones on the grade at 32 bins.
VISIT_JOBS := 4
VISIT_LOGS := $(foreach copy,$(VISIT_COPIES),$(foreach bins,$(VISIT_BINS),\
  $(foreach run,$(VISIT_RUNS),$(VISIT)/$(copy)_$(bins)/runs/$(run).log)))
VISIT_CI_LOGS := $(foreach run,$(VISIT_RUNS),$(VISIT)/psc_48/runs/$(run).log) \
  $(foreach run,visit_order background_wait,$(VISIT)/psc_90mhz_32/runs/$(run).log)

# visit_benches: run logs; the benches that they need
visit_benches = $(sort $(foreach log,$(1),$(patsubst %/runs/,%/obj/Vpsc_visit_tb,$(dir $(log)))))

visit-check:
	@$(MAKE) --no-print-directory -j 1 $(call visit_benches,$(VISIT_LOGS))
	@$(MAKE) --no-print-directory -j $(VISIT_JOBS) $(VISIT_LOGS)
	$(call visit_summary,$(VISIT_LOGS))

visit-check-ci:
	@$(MAKE) --no-print-directory -j 1 $(call visit_benches,$(VISIT_CI_LOGS))
	@$(MAKE) --no-print-directory -j $(VISIT_JOBS) $(VISIT_CI_LOGS)
	$(call visit_summary,$(VISIT_CI_LOGS))

# PLANTED FAULTS
# Each puts back one of the four faults that the runs were written for, in a
# copy of rtl/, and the run named must fail on it:
# - port_order: stage 2's closes take the close queue ahead of the background
#   register (visit_order);
# - probe_off: the walk never sees a bin of its tile (walk_open_bin);
# - elapsed_older: a bin's elapsed count of 128 or more is taken as 0
#   (scan128);
# - hold_off: scan starts never wait for the walk (fast_scans).
VISIT_FAULTS := $(VISIT)/faults
VISIT_FAULT_port_order := psc_binner.sv visit_order \
  -e 's/^  assign port0 = .*;$$/  assign port0 = need_close0 \& queue_space;/' \
  -e 's/^  assign port1 = .*;$$/  assign port1 = need_close1 \& queue_space \& ~need_close0;/' \
  -e 's/^  assign port_background = .*;$$/  assign port_background = background_valid \& queue_space \& ~need_close0 \& ~need_close1;/'
VISIT_PLANTED_port_order := ^  assign port_background = background_valid & queue_space & ~need_close0 & ~need_close1;$$
VISIT_FAULT_probe_off := psc_binner.sv walk_open_bin \
  -e 's/^      probe_hit <= .*;$$/      probe_hit <= 1'"'"'b0;/'
VISIT_PLANTED_probe_off := ^      probe_hit <= 1.b0;$$
VISIT_FAULT_elapsed_older := psc_scheduler_dispatch.sv scan128 \
  -e 's/^      decide_full = elapsed_raw != 8'"'"'d0;$$/      decide_full = !elapsed_raw[7] \& (elapsed_raw != 8'"'"'d0);/' \
  -e '0,/^      decide_elapsed = elapsed_raw;$$/s//      decide_elapsed = elapsed_raw[7] ? 8'"'"'d0 : elapsed_raw;/'
VISIT_PLANTED_elapsed_older := ^      decide_elapsed = elapsed_raw.7. ? 8.d0 : elapsed_raw;$$
VISIT_FAULT_hold_off := psc_scheduler_dispatch.sv fast_scans \
  -e 's/^      scan_hold <= .*;$$/      scan_hold <= 1'"'"'b0;/'
VISIT_PLANTED_hold_off := ^      scan_hold <= 1.b0;$$
VISIT_FAULT_NAMES := port_order probe_off elapsed_older hold_off

# visit_fault: name; file, run and sed expressions come from VISIT_FAULT_<name>
define visit_fault
visit-check-fault-$(1): $$(VISIT_SRAMS)
	@rm -rf $$(VISIT_FAULTS)/$(1)
	@mkdir -p $$(VISIT_FAULTS)/$(1)/tb
	cp -r rtl $$(VISIT_FAULTS)/$(1)/
	cp -r tb/files.f tb/cells $$(addprefix tb/,$$(notdir $$(VISIT_LOCKED_FILES))) $$(VISIT_FAULTS)/$(1)/tb/
	sed -i $$(wordlist 3,1000,$$(VISIT_FAULT_$(1))) $$(VISIT_FAULTS)/$(1)/rtl/$$(word 1,$$(VISIT_FAULT_$(1)))
	@grep -q '$$(VISIT_PLANTED_$(1))' $$(VISIT_FAULTS)/$(1)/rtl/$$(word 1,$$(VISIT_FAULT_$(1))) \
	  || { echo "$$@: the fault was not planted"; exit 1; }
	$$(call visit_bench_build,$$(VISIT_FAULTS)/$(1),$$(VISIT_FAULTS)/$(1)/obj,48)
	@$$(call visit_run,$$(VISIT_FAULTS)/$(1)/obj/Vpsc_visit_tb,$$(word 2,$$(VISIT_FAULT_$(1))),$$(VISIT_FAULTS)/$(1)/runs,12.500,$(1) 48)
	@cat $$(VISIT_FAULTS)/$(1)/runs/$$(word 2,$$(VISIT_FAULT_$(1))).log.line
	$$(call refuted,$$(VISIT_FAULTS)/$(1)/runs/$$(word 2,$$(VISIT_FAULT_$(1))).log,: [0-9]* tiles match no walk of the reference)
endef
$(foreach fault,$(VISIT_FAULT_NAMES),$(eval $(call visit_fault,$(fault))))

visit-check-fault: $(addprefix visit-check-fault-,$(VISIT_FAULT_NAMES))

clean-visit:
	rm -rf $(VISIT)

.PHONY: visit-check visit-check-ci visit-check-fault $(addprefix visit-check-fault-,$(VISIT_FAULT_NAMES)) clean-visit
