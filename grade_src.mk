# 90 MHZ GRADE SOURCES
# The grade's function is release 1.2's as shipped, the copy under
# build/metal/src, with the grade's own RTL patch applied to a copy of that
# copy under build/grade/src. Every check of the grade reads this copy.
GRADE_DIR := $(BUILD)/grade
GRADE_SRC := $(GRADE_DIR)/src
GRADE_STAMPS := $(GRADE_DIR)/stamps
GRADE_PATCHES := grade/rtl.patch grade/link_rotation.patch
GRADE_PERIOD_NS := 11.111

# PATCHED SOURCES
$(GRADE_STAMPS)/src: FLOW_ENV =
$(GRADE_STAMPS)/src: $(ECO_SOURCES) $(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES) FORCE
	$(stamp)

$(GRADE_SRC)/patched: $(GRADE_STAMPS)/src $(METAL_SRC)/patched
	@rm -rf $(GRADE_SRC)
	@mkdir -p $(GRADE_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/tests $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do \
	  echo "applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || exit 1; done
	@! find $(GRADE_SRC) -name '*.rej' | grep .
	@printf '%s\n' $(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES) > $@

grade-src: $(GRADE_SRC)/patched

# The names are taken without their folder, so that they stay the same in a
# make that overrides ENGINE_RTL, TOP_RTL and WRAPPERS with the grade's copies.
GRADE_ENGINE_RTL := $(addprefix $(GRADE_SRC)/rtl/,$(notdir $(ENGINE_RTL)))
GRADE_TOP_RTL := $(addprefix $(GRADE_SRC)/rtl/,$(notdir $(TOP_RTL)))
GRADE_WRAPPERS := $(addprefix $(GRADE_SRC)/rtl/,$(notdir $(WRAPPERS)))
GRADE_ENGINE_PORTS_RTL := $(GRADE_SRC)/rtl/$(notdir $(ENGINE_PORTS_RTL))
$(sort $(GRADE_ENGINE_RTL) $(GRADE_TOP_RTL) $(GRADE_WRAPPERS) $(GRADE_ENGINE_PORTS_RTL)): $(GRADE_SRC)/patched ;

# BENCH
# The patched bench of psc_metal_eco, built from the grade's copy with the
# options of metal_src.mk. Every run takes the grade's clock period, since
# some runs bound times in clk periods, and its log must show that period.
GRADE_BENCH := $(GRADE_DIR)/bench
GRADE_RUNS := $(METAL_LOCKED_RUNS) $(METAL_BIT_RUNS)

# grade_run: bench, run name, log folder
grade_run = $(call metal_run,$(1) +period_ns=$(GRADE_PERIOD_NS),$(2),$(3))

# grade_period: log folder, run names. One shell command, which fails on the
# first log without the grade's period.
grade_period = for run in $(2); do grep -q '^run .*, clk period $(GRADE_PERIOD_NS) ns$$' $(1)/$$run.log \
  || { echo "$$run: no run at clk period $(GRADE_PERIOD_NS) ns in $(1)/$$run.log"; exit 1; }; done; \
  echo "bench: every run at clk period $(GRADE_PERIOD_NS) ns"

$(GRADE_STAMPS)/bench: FLOW_ENV = $(METAL_BENCH_OPTIONS) $(METAL_BENCH_VERSION)
$(GRADE_STAMPS)/bench: $(GRADE_SRC)/patched $(filter rtl/% tb/%,$(ECO_SOURCES)) $(ECO_PATCHES) $(METAL_PATCHES) \
  $(GRADE_PATCHES) FORCE
	$(stamp)

$(GRADE_BENCH)/obj/Vpsc_tb: $(GRADE_STAMPS)/bench
	$(call metal_bench_build,$(GRADE_SRC),$(GRADE_BENCH)/obj)

GRADE_RUN_LOGS := $(foreach run,$(GRADE_RUNS),$(GRADE_BENCH)/runs/$(run).log)
$(GRADE_RUN_LOGS): $(GRADE_BENCH)/runs/%.log: $(GRADE_BENCH)/obj/Vpsc_tb FORCE
	@$(call grade_run,$<,$*,$(@D))

grade-bench: $(GRADE_RUN_LOGS)
	$(call metal_summary,$(GRADE_BENCH)/runs,$(GRADE_RUNS))
	@$(call grade_period,$(GRADE_BENCH)/runs,$(GRADE_RUNS))

# PLANTED FAULTS
# A run at release 1.2's period must fail the period check.
GRADE_PERIOD_FAULT := $(GRADE_DIR)/faults/period

grade-bench-fault-period: $(GRADE_BENCH)/obj/Vpsc_tb
	@rm -rf $(GRADE_PERIOD_FAULT)
	@$(call metal_run,$<,registers,$(GRADE_PERIOD_FAULT))
	@if ( $(call grade_period,$(GRADE_PERIOD_FAULT),registers) ); then \
	  echo "$@: the period check passed a run at 12.5 ns"; exit 1; fi
	@echo "$@: the check failed on the planted fault, as it must"

# The skid takes a beat only along with the port register, when it is not
# used, and so sends a stale beat whenever the memory holds the port. The
# loadstall run, whose memory takes 60 % of requests, must fail on it.
GRADE_SKID_FAULT := $(GRADE_DIR)/faults/skid_stale

grade-bench-fault-skid: $(GRADE_SRC)/patched
	@rm -rf $(GRADE_SKID_FAULT)
	@mkdir -p $(GRADE_SKID_FAULT)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SKID_FAULT)/
	sed -i 's/^    if (granted) begin$$/    if (out_load \& granted) begin/' $(GRADE_SKID_FAULT)/rtl/psc_fb_arbiter.sv
	@grep -q '^    if (out_load & granted) begin$$' $(GRADE_SKID_FAULT)/rtl/psc_fb_arbiter.sv \
	  || { echo "$@: the fault was not planted"; exit 1; }
	$(call metal_bench_build,$(GRADE_SKID_FAULT),$(GRADE_SKID_FAULT)/obj)
	@$(call grade_run,$(GRADE_SKID_FAULT)/obj/Vpsc_tb,loadstall,$(GRADE_SKID_FAULT)/runs)
	$(call refuted,$(GRADE_SKID_FAULT)/runs/loadstall.log,load response with no load outstanding)

# grade_bench_fault: fault folder, sed expression on the stream, text that
# shows the fault planted, bench run, text that the run must fail with
define grade_bench_fault
	@rm -rf $(1)
	@mkdir -p $(1)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(1)/
	sed -i '$(2)' $(1)/rtl/psc_scheduler_stream.sv
	@grep -q '$(3)' $(1)/rtl/psc_scheduler_stream.sv || { echo "$@: the fault was not planted"; exit 1; }
	$(call metal_bench_build,$(1),$(1)/obj)
	@$(call grade_run,$(1)/obj/Vpsc_tb,$(4),$(1)/runs)
	$(call refuted,$(1)/runs/$(4).log,$(5))
endef

# Each cursor's link register takes the shared read only while its engine
# is not live, so the second step of a half reads a stale link. The value
# check on the step must stop the density run, whose halves span three
# chunks.
grade-bench-fault-link: $(GRADE_SRC)/patched
	$(call grade_bench_fault,$(GRADE_DIR)/faults/link_stale,s/^      cursor_link\[link_turn\]\[h\] <= link_next\[h\];$$/      if (!live[link_turn]) cursor_link[link_turn][h] <= link_next[h];/,^      if (!live\[link_turn\]) cursor_link,density,link check: engine .* steps from chunk .* with link .* table)

# The rotation skips engine 3, whose register then keeps the link of a chunk
# that it left. The refresh check on the step must stop the density run.
GRADE_ROTATION_SKIP = s/^      link_turn <= link_turn + 2'"'"'d1;$$/      link_turn <= (link_turn == 2'"'"'d2) ? 2'"'"'d0 : link_turn + 2'"'"'d1;/
GRADE_ROTATION_SKIPPED := link_turn == 2.d2

grade-bench-fault-rotation: $(GRADE_SRC)/patched
	$(call grade_bench_fault,$(GRADE_DIR)/faults/rotation_skip,$(GRADE_ROTATION_SKIP),$(GRADE_ROTATION_SKIPPED),density,no link read since its last move)

grade-bench-fault: grade-bench-fault-period grade-bench-fault-skid grade-bench-fault-link grade-bench-fault-rotation

.PHONY: grade-src grade-bench grade-bench-fault grade-bench-fault-period grade-bench-fault-skid grade-bench-fault-link \
  grade-bench-fault-rotation

# LINK ROTATION
# The stream alone, with a model of both halves' link tables and bin SRAMs
# and the link checks instanced beside it. All four engines start in one
# cycle, their cursors of one half also move at one edge, and two engines
# step in one half a cycle apart. Every engine must read exactly its chains,
# in order, and the checks must stay quiet. The planted fault is the rotation
# of grade-bench-fault-rotation, which engine 3's chains must show.
GRADE_LINK_ROTATION := $(GRADE_DIR)/link_rotation

# link_rotation_run: stream RTL, log folder
define link_rotation_run
	@mkdir -p $(2)
	$(call check_sim,link_rotation_tb,$(1) $(GRADE_SRC)/tb/psc_link_check.sv tests/link_rotation_tb.sv \
	  +period_ns=$(GRADE_PERIOD_NS),,) > $(2)/sim.log 2>&1; echo $$? > $(2)/sim.log.status
endef

grade-link-rotation-check: $(GRADE_SRC)/patched tests/link_rotation_tb.sv
	$(call link_rotation_run,$(GRADE_SRC)/rtl/psc_scheduler_stream.sv,$(GRADE_LINK_ROTATION))
	@grep '^link rotation: [0-9]' $(GRADE_LINK_ROTATION)/sim.log
	$(call passed,$(GRADE_LINK_ROTATION)/sim.log,^link rotation: PASS)

grade-link-rotation-check-fault: $(GRADE_SRC)/patched tests/link_rotation_tb.sv
	@rm -rf $(GRADE_LINK_ROTATION)/fault
	@mkdir -p $(GRADE_LINK_ROTATION)/fault
	cp $(GRADE_SRC)/rtl/psc_scheduler_stream.sv $(GRADE_LINK_ROTATION)/fault/
	sed -i '$(GRADE_ROTATION_SKIP)' $(GRADE_LINK_ROTATION)/fault/psc_scheduler_stream.sv
	@grep -q '$(GRADE_ROTATION_SKIPPED)' $(GRADE_LINK_ROTATION)/fault/psc_scheduler_stream.sv \
	  || { echo "$@: the fault was not planted"; exit 1; }
	$(call link_rotation_run,$(GRADE_LINK_ROTATION)/fault/psc_scheduler_stream.sv,$(GRADE_LINK_ROTATION)/fault)
	@grep -e '^link rotation: [0-9]' -e 'link rotation: FAIL' $(GRADE_LINK_ROTATION)/fault/sim.log || true
	@grep -q 'no link read since its last move' $(GRADE_LINK_ROTATION)/fault/sim.log \
	  || { echo "$@: the link checks did not fire, log $(GRADE_LINK_ROTATION)/fault/sim.log"; exit 1; }
	$(call refuted,$(GRADE_LINK_ROTATION)/fault/sim.log,engine 3 half [01] entry [0-9]* reads chunk)

.PHONY: grade-link-rotation-check grade-link-rotation-check-fault

# LOAD RATE
# A 128-beat load of one engine through the arbiter, with the memory model
# at read latencies up to and past the stated bound. Up to the bound the load
# must take its full-rate time exactly, and past it longer. The planted
# fault gives the engine 12 read credits, which lowers the bound to 14 cycles.
GRADE_LOAD_RATE := $(GRADE_DIR)/load_rate

# load_rate_run: source folder, RTL folder, log folder, clk period (ns),
# engines that load at once
define load_rate_run
	@mkdir -p $(3)
	$(call check_sim,load_rate_tb,$(addprefix $(2)/,$(notdir $(ENGINE_RTL) $(WRAPPERS)) psc_fb_arbiter.sv psc_sram_512x32.sv) \
	  $(SRAM_SIM) $(addprefix $(1)/,$(CLOCK_GATE_SIM) tb/psc_tb_pkg.sv tb/psc_tb_memory.sv) tests/load_rate_tb.sv \
	  +period_ns=$(4) +engines=$(5),,) > $(3)/sim.log 2>&1; echo $$? > $(3)/sim.log.status
endef

# plant_credits: RTL folder, fault folder; a copy of the RTL whose engines
# start with 12 read credits
define plant_credits
	@rm -rf $(2)
	@mkdir -p $(2)/rtl
	cp $(1)/*.sv $(2)/rtl/
	sed -i "s/^      credits <= 5'd16;$$/      credits <= 5'd12;/" $(2)/rtl/psc_engine_load.sv
	@grep -q "credits <= 5'd12;" $(2)/rtl/psc_engine_load.sv || { echo "$@: the fault was not planted"; exit 1; }
endef

grade-load-rate-check: $(GRADE_SRC)/patched tests/load_rate_tb.sv
	$(call load_rate_run,$(GRADE_SRC),$(GRADE_SRC)/rtl,$(GRADE_LOAD_RATE),$(GRADE_PERIOD_NS),1)
	@grep '^load rate: latency' $(GRADE_LOAD_RATE)/sim.log | tail -3
	$(call passed,$(GRADE_LOAD_RATE)/sim.log,^load rate: full rate up to 22 cycles .* at $(GRADE_PERIOD_NS) ns, passes)

grade-load-rate-check-fault: $(GRADE_SRC)/patched tests/load_rate_tb.sv
	$(call plant_credits,$(GRADE_SRC)/rtl,$(GRADE_LOAD_RATE)/fault)
	$(call load_rate_run,$(GRADE_SRC),$(GRADE_LOAD_RATE)/fault/rtl,$(GRADE_LOAD_RATE)/fault,$(GRADE_PERIOD_NS),1)
	$(call refuted,$(GRADE_LOAD_RATE)/fault/sim.log,load rate: .* FAILS)

# FOUR ENGINES
# All four engines load at once through the arbiter, at the same latencies.
# The port must take a read every cycle of the loads, each engine every
# fourth one, and each load must take its exact shared time. Two planted
# faults: a rotation that grants engine 3 only when no other engine asks,
# and a grant that waits for an empty port register, which halves the port.
GRADE_LOAD_SHARE := $(GRADE_DIR)/load_share

# plant_arbiter: fault folder, sed expression on the arbiter, text that shows
# the fault planted
define plant_arbiter
	@rm -rf $(1)
	@mkdir -p $(1)/rtl
	cp $(GRADE_SRC)/rtl/*.sv $(1)/rtl/
	sed -i '$(2)' $(1)/rtl/psc_fb_arbiter.sv
	@grep -q '$(3)' $(1)/rtl/psc_fb_arbiter.sv || { echo "$@: the fault was not planted"; exit 1; }
endef

GRADE_ARBITER_GRANT := ^      if (!granted \& !skid_valid \& candidate\[engine\]) begin$$

grade-load-share-check: $(GRADE_SRC)/patched tests/load_rate_tb.sv
	$(call load_rate_run,$(GRADE_SRC),$(GRADE_SRC)/rtl,$(GRADE_LOAD_SHARE),$(GRADE_PERIOD_NS),4)
	@grep '^load share: latency' $(GRADE_LOAD_SHARE)/sim.log | tail -3
	$(call passed,$(GRADE_LOAD_SHARE)/sim.log,^load share: four engines at 1 beat a cycle, .* at $(GRADE_PERIOD_NS) ns, passes)

grade-load-share-check-fault-starve: $(GRADE_SRC)/patched tests/load_rate_tb.sv
	$(call plant_arbiter,$(GRADE_LOAD_SHARE)/starve,s/$(GRADE_ARBITER_GRANT)/      if (!granted \& !skid_valid \& candidate[engine] \& ((engine != 2'"'"'d3) | (candidate[2:0] == 3'"'"'d0))) begin/,candidate\[2:0\] == 3)
	$(call load_rate_run,$(GRADE_SRC),$(GRADE_LOAD_SHARE)/starve/rtl,$(GRADE_LOAD_SHARE)/starve,$(GRADE_PERIOD_NS),4)
	$(call refuted,$(GRADE_LOAD_SHARE)/starve/sim.log,engine 3 (place [0-9]) load took [0-9]* cycles)

grade-load-share-check-fault-port: $(GRADE_SRC)/patched tests/load_rate_tb.sv
	$(call plant_arbiter,$(GRADE_LOAD_SHARE)/port,s/$(GRADE_ARBITER_GRANT)/      if (!granted \& !skid_valid \& !fb_req_valid \& candidate[engine]) begin/,!skid_valid \& !fb_req_valid)
	$(call load_rate_run,$(GRADE_SRC),$(GRADE_LOAD_SHARE)/port/rtl,$(GRADE_LOAD_SHARE)/port,$(GRADE_PERIOD_NS),4)
	$(call refuted,$(GRADE_LOAD_SHARE)/port/sim.log,port took [0-9]* reads in [0-9]* cycles)

grade-load-share-check-fault: grade-load-share-check-fault-starve grade-load-share-check-fault-port

# RELEASE 1.2 AT 80 MHZ
# The one-engine check on release 1.2's patched copy at 12.5 ns. It passes
# only where the bound there is the grade's 22 cycles.
METAL_LOAD_RATE := $(METAL)/load_rate
METAL_PERIOD_NS := 12.500

metal-load-rate-check: $(METAL_SRC)/patched tests/load_rate_tb.sv
	$(call load_rate_run,$(METAL_SRC),$(METAL_SRC)/rtl,$(METAL_LOAD_RATE),$(METAL_PERIOD_NS),1)
	@grep '^load rate: latency' $(METAL_LOAD_RATE)/sim.log | tail -3
	$(call passed,$(METAL_LOAD_RATE)/sim.log,^load rate: full rate up to 22 cycles .* at $(METAL_PERIOD_NS) ns, passes)

metal-load-rate-check-fault: $(METAL_SRC)/patched tests/load_rate_tb.sv
	$(call plant_credits,$(METAL_SRC)/rtl,$(METAL_LOAD_RATE)/fault)
	$(call load_rate_run,$(METAL_SRC),$(METAL_LOAD_RATE)/fault/rtl,$(METAL_LOAD_RATE)/fault,$(METAL_PERIOD_NS),1)
	$(call refuted,$(METAL_LOAD_RATE)/fault/sim.log,load rate: .* FAILS)

.PHONY: grade-load-rate-check grade-load-rate-check-fault grade-load-share-check grade-load-share-check-fault \
  grade-load-share-check-fault-starve grade-load-share-check-fault-port metal-load-rate-check metal-load-rate-check-fault
