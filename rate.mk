# SAMPLE-RATE RUNS
# The locked testbench's workload with the sample-rate counters bound
# (tests/binner_rate_watch.sv), and the partial-visit scene
# (tests/partial_visit_tb.sv), on the release's sources (psc_metal_eco,
# build/metal/src) and the 90 MHz grade's (psc_90mhz, build/grade/src). Each
# bench takes its RTL and locked bench files from the copy, its own files from
# tests/ and the SRAM models without their access reports (visit.mk).
# The runs measure, and fail only where a bench fails: the workload over more
# than 192 spokes leaves the testbench's sustained bound and ends BENCH FAIL.
# rate-partial ends with each window's range over the seeds, for the windows
# from spoke 0 and moved on by RATE_PARTIAL_OFFSET spokes
# (scripts/rate_partial_summary.py, which fails on a log it cannot read).
RATE := $(BUILD)/rate
RATE_COPIES := psc_metal_eco psc_90mhz
RATE_WATCH_FILES := tests/binner_rate_watch.sv tests/binner_rate_bind.sv
RATE_PARTIAL_FILES := tests/partial_visit_tb.sv
RATE_BUILD_JOBS := 3

RATE_SOURCE_psc_metal_eco := $(METAL_SRC)
RATE_SOURCE_psc_90mhz := $(GRADE_SRC)
RATE_PERIOD_psc_metal_eco := 12.500
RATE_PERIOD_psc_90mhz := $(GRADE_PERIOD_NS)

# Workload runs: name and plusargs. A turn of the scene is 2,048 spokes, and
# the counters profile it in groups of 16 spokes or, in the last run, of 64.
RATE_WORKLOAD_RUNS := workload_192 workload_384 workload_turn workload_turn_64
RATE_ARGS_workload_192 := +test=workload +seed=1
RATE_ARGS_workload_384 := +test=workload +seed=1 +spokes=384
RATE_ARGS_workload_turn := +test=workload +seed=1 +spokes=2048
RATE_ARGS_workload_turn_64 := +test=workload +seed=1 +spokes=2048 +rate_group=64
RATE_PARTIAL_SEEDS := $(shell seq 1 30)
# The same seeds with the windows moved on by 8 spokes (16 azimuth units).
RATE_PARTIAL_OFFSET := 8
RATE_PARTIAL_PERCENTS := 1 2 5 10 15 100
RATE_RUN_SECONDS := 1800

# BENCHES
# The workload bench's main process is one function of some 70,000 lines,
# which takes minutes to compile with optimization, so only the design and
# the counters are optimized.
RATE_BENCH_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal --build-jobs $(RATE_BUILD_JOBS) \
  -MAKEFLAGS 'OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1'

# rate_workload_files: source folder, file list
rate_workload_files = { printf '%s\n' $(VISIT_SRAMS); grep -v sky130_sram_ $(1)/tb/files.f | sed 's|^|$(1)/|'; \
  printf '%s\n' $(RATE_WATCH_FILES); } > $(2)

# rate_partial_files: source folder, file list
rate_partial_files = { printf '%s\n' $(VISIT_SRAMS); grep '^rtl/' $(1)/tb/files.f | sed 's|^|$(1)/|'; \
  printf '%s\n' $(addprefix $(1)/,$(VISIT_CLOCK_GATE) tb/psc_tb_pkg.sv tb/psc_model.sv) $(RATE_PARTIAL_FILES); } > $(2)

# rate_bench_build: file-list function, source folder, object folder, top, options
define rate_bench_build
	@rm -rf $(3)
	@mkdir -p $(3)
	@$(call $(1),$(2),$(3)/files.f)
	@test $$(grep -c '/rtl/' $(3)/files.f) -gt 20 || { echo "$@: no RTL listed in $(2)/tb/files.f"; exit 1; }
	verilator $(RATE_BENCH_OPTIONS) --top-module $(4) $(5) -Mdir $(3) -f $(3)/files.f \
	  > $(3)/build.log 2>&1 || { tail -20 $(3)/build.log; exit 1; }
	@test -x $(3)/V$(4) || { echo "$@: no bench in $(3)"; exit 1; }
endef

# rate_run: bench with its plusargs, log. One shell command; the log's .line
# holds the run's verdict, its figure and its time.
rate_run = mkdir -p $(dir $(2)); start=$$(date +%s%N); \
  timeout $(RATE_RUN_SECONDS) $(1) > $(2) 2>&1; status=$$?; \
  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  verdict=$$(grep -m1 -E '^BENCH (PASS|FAIL)' $(2) || echo "no verdict, exit $$status"); \
  figure=$$(grep -m1 -E '^FIGURE (partial_)?samples_per_cycle' $(2) | awk '{ print $$3 }'); \
  printf '%-44s %s, samples a cycle %s, %d.%03d s\n' $(2) "$$verdict" "$${figure:-not read}" \
    $$((milliseconds / 1000)) $$((milliseconds % 1000)) > $(2).line

# rate_copy: copy. The stamps, benches and runs of one source copy.
define rate_copy
$(RATE)/stamps/$(1)_workload: FLOW_ENV = $(RATE_BENCH_OPTIONS) $(METAL_BENCH_VERSION)
$(RATE)/stamps/$(1)_workload: $(VISIT_INPUTS_$(1)) $(RATE_WATCH_FILES) $(VISIT_SRAMS) FORCE
	$$(stamp)

$(RATE)/$(1)/workload/Vpsc_tb: $(RATE)/stamps/$(1)_workload
	$$(call rate_bench_build,rate_workload_files,$(RATE_SOURCE_$(1)),$(RATE)/$(1)/workload,psc_tb)

$(RATE)/stamps/$(1)_partial: FLOW_ENV = $(RATE_BENCH_OPTIONS) $(METAL_BENCH_VERSION)
$(RATE)/stamps/$(1)_partial: $(VISIT_INPUTS_$(1)) $(RATE_PARTIAL_FILES) $(VISIT_SRAMS) FORCE
	$$(stamp)

$(RATE)/$(1)/partial/Vpartial_visit_tb: $(RATE)/stamps/$(1)_partial
	$$(call rate_bench_build,rate_partial_files,$(RATE_SOURCE_$(1)),$(RATE)/$(1)/partial,partial_visit_tb,+define+PSC_ALARM_LEVEL)

$(foreach run,$(RATE_WORKLOAD_RUNS),$(RATE)/$(1)/runs/$(run).log): $(RATE)/$(1)/runs/%.log: \
  $(RATE)/$(1)/workload/Vpsc_tb FORCE
	@$$(call rate_run,$$< $$(RATE_ARGS_$$*) +period_ns=$(RATE_PERIOD_$(1)),$$@)

$(RATE)/$(1)/runs/partial_seed%.log: $(RATE)/$(1)/partial/Vpartial_visit_tb FORCE
	@$$(call rate_run,$$< +seed=$$* +period_ns=$(RATE_PERIOD_$(1)),$$@)

$(RATE)/$(1)/runs/partial_offset$(RATE_PARTIAL_OFFSET)_seed%.log: $(RATE)/$(1)/partial/Vpartial_visit_tb FORCE
	@$$(call rate_run,$$< +seed=$$* +window_offset=$(RATE_PARTIAL_OFFSET) +period_ns=$(RATE_PERIOD_$(1)),$$@)

$(RATE)/$(1)/runs/partial_percent%.log: $(RATE)/$(1)/partial/Vpartial_visit_tb FORCE
	@$$(call rate_run,$$< +seed=1 +high_percent=$$* +period_ns=$(RATE_PERIOD_$(1)),$$@)
endef
$(foreach copy,$(RATE_COPIES),$(eval $(call rate_copy,$(copy))))

# TARGETS
# The benches are built one at a time and then run three at a time.
RATE_JOBS := 3
RATE_WORKLOAD_LOGS := $(foreach copy,$(RATE_COPIES),$(foreach run,$(RATE_WORKLOAD_RUNS),$(RATE)/$(copy)/runs/$(run).log))
RATE_PARTIAL_LOGS := $(foreach copy,$(RATE_COPIES),$(foreach seed,$(RATE_PARTIAL_SEEDS),\
  $(RATE)/$(copy)/runs/partial_seed$(seed).log $(RATE)/$(copy)/runs/partial_offset$(RATE_PARTIAL_OFFSET)_seed$(seed).log) \
  $(foreach percent,$(RATE_PARTIAL_PERCENTS),$(RATE)/$(copy)/runs/partial_percent$(percent).log))

rate-workload:
	@$(MAKE) --no-print-directory -j 1 $(foreach copy,$(RATE_COPIES),$(RATE)/$(copy)/workload/Vpsc_tb)
	@$(MAKE) --no-print-directory -j $(RATE_JOBS) $(RATE_WORKLOAD_LOGS)
	@cat $(addsuffix .line,$(RATE_WORKLOAD_LOGS))

rate-partial:
	@$(MAKE) --no-print-directory -j 1 $(foreach copy,$(RATE_COPIES),$(RATE)/$(copy)/partial/Vpartial_visit_tb)
	@$(MAKE) --no-print-directory -j $(RATE_JOBS) $(RATE_PARTIAL_LOGS)
	@cat $(addsuffix .line,$(RATE_PARTIAL_LOGS))
	python3 scripts/rate_partial_summary.py $(RATE) $(RATE_COPIES) | tee $(RATE)/partial_summary.txt

# PLANTED FAULT
# The partial-visit bench on a copy of the release's sources whose merge keeps
# the smaller intensity must fail its image comparison.
RATE_FAULT := $(RATE)/faults/merge_min
rate-partial-fault: $(METAL_SRC)/patched $(VISIT_SRAMS)
	@rm -rf $(RATE_FAULT)
	@mkdir -p $(RATE_FAULT)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(RATE_FAULT)/
	sed -i 's/(merge_intensity > old_data\[8\*i +: 8\])/(merge_intensity < old_data[8*i +: 8])/' $(RATE_FAULT)/rtl/psc_engine_merge.sv
	@grep -q '(merge_intensity < old_data\[8\*i +: 8\])' $(RATE_FAULT)/rtl/psc_engine_merge.sv \
	  || { echo "$@: the fault was not planted"; exit 1; }
	$(call rate_bench_build,rate_partial_files,$(RATE_FAULT),$(RATE_FAULT)/obj,partial_visit_tb,+define+PSC_ALARM_LEVEL)
	@$(call rate_run,$(RATE_FAULT)/obj/Vpartial_visit_tb +seed=1 +period_ns=12.500,$(RATE_FAULT)/partial_seed1.log); \
	  grep -q '^BENCH PASS' $(RATE_FAULT)/partial_seed1.log; echo $$? > $(RATE_FAULT)/partial_seed1.log.status
	@cat $(RATE_FAULT)/partial_seed1.log.line
	$(call refuted,$(RATE_FAULT)/partial_seed1.log,image beats differ from the model)

.PHONY: rate-workload rate-partial rate-partial-fault
