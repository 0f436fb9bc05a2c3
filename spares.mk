# SPARE CELLS
# Every register of a level must lie within 100 um of a spare flop of its
# own clock domain, and the AHB block must have at least four hclk spare
# flops within 100 um of its registers. The checks read the routed DEFs as
# they are and never rebuild them.
SPARES := $(CHECKS)/spares
SPARE_LIMIT := 100
SPARE_UNIT := u_ahb_regs
SPARE_TOP_OPTIONS := --unit $(SPARE_UNIT) --domain-flops hclk --reach 100 --min-flops 4
SPARE_CASE_LEF := tests/cases/spare_cells.lef

# The clock trace needs the direction of every pin on a clock net, and the
# top's clock nets also reach the partitions and SRAMs.
SPARE_TOP_LEFS := $(CELL_LEF) $(ENGINE_LEF) $(SRAM_LEFS)

# spare_run: DEF, LEFs, options, report, with the log and its status beside the report
define spare_run
	@mkdir -p $(dir $(4))
	python3 scripts/spare_check.py $(1) $(addprefix --lef ,$(2)) --limit $(SPARE_LIMIT) $(3) -o $(4) \
	  > $(basename $(4)).log 2>&1; echo $$? > $(basename $(4)).log.status
endef

# LEVELS
spare-check-engine:
	$(call require,$(ENGINE)/final.def $(CELL_LEF))
	$(call spare_run,$(ENGINE)/final.def,$(CELL_LEF),,$(SPARES)/engine.txt)
	$(call passed,$(SPARES)/engine.log,^spare check: all)

spare-check-top:
	$(call require,$(TOP)/final.def $(SPARE_TOP_LEFS))
	$(call spare_run,$(TOP)/final.def,$(SPARE_TOP_LEFS),$(SPARE_TOP_OPTIONS),$(SPARES)/top.txt)
	$(call passed,$(SPARES)/top.log,^spare check: all)

spare-check: spare-check-engine spare-check-top

# CASES
# Hand-written DEFs with a cell LEF of their own sizes, so that they run
# without a build.
SPARE_CASE_RUNS := $(SPARES)/cases

# In spares_wrong_domain.def a clk register stands 2.7 um from the centre of
# a cluster whose only flop is on hclk, which the nearest cluster of any
# domain took as a pass.
define spare_failing_cases
	$(call spare_run,tests/cases/spares_far_register.def,$(SPARE_CASE_LEF),,$(SPARE_CASE_RUNS)/far_register.txt)
	$(call refuted,$(SPARE_CASE_RUNS)/far_register.log,^FAIL  clk register distance  largest 146.8 um from u_core.far_q to spare_c000_ff_clk)
	$(call spare_run,tests/cases/spares_wrong_domain.def,$(SPARE_CASE_LEF),,$(SPARE_CASE_RUNS)/wrong_domain.txt)
	$(call refuted,$(SPARE_CASE_RUNS)/wrong_domain.log,^FAIL  clk register distance  largest 221.8 um from u_core.count_q to spare_c000_ff_clk)
	$(call spare_run,tests/cases/spares_untraced_clock.def,$(SPARE_CASE_LEF),,$(SPARE_CASE_RUNS)/untraced_clock.txt)
	$(call refuted,$(SPARE_CASE_RUNS)/untraced_clock.log,^  register u_core.slow_q: driven by u_core.divide_q)
	$(call spare_run,tests/cases/spares_misnamed_flop.def,$(SPARE_CASE_LEF),,$(SPARE_CASE_RUNS)/misnamed_flop.txt)
	$(call refuted,$(SPARE_CASE_RUNS)/misnamed_flop.log,^  spare flop spare_c001_ff_hclk: clocked from clk)
	$(call spare_run,tests/cases/spares_few_hclk.def,$(SPARE_CASE_LEF),$(SPARE_TOP_OPTIONS),$(SPARE_CASE_RUNS)/few_hclk.txt)
	$(call refuted,$(SPARE_CASE_RUNS)/few_hclk.log,^FAIL  hclk flops near u_ahb_regs  3 within)
	$(call spare_run,tests/cases/spares_none.def,$(SPARE_CASE_LEF),,$(SPARE_CASE_RUNS)/none.txt)
	$(call refuted,$(SPARE_CASE_RUNS)/none.log,^spare check: cannot check .*no spare cell)
endef

# The passing case also pins the figures counted by hand. The clock gate and
# the filler in its far corner must not count as registers, u_core.state_q
# takes clk through the gate, and u_ahb_regs_shadow is a clk register
# outside u_ahb_regs.
spare-check-cases:
	$(call spare_run,tests/cases/spares_pass.def,$(SPARE_CASE_LEF),$(SPARE_TOP_OPTIONS),$(SPARE_CASE_RUNS)/pass.txt)
	$(call passed,$(SPARE_CASE_RUNS)/pass.log,^spare check: all 4 rules met)
	@for line in '^clusters: 5 ' '^registers: 4, 4 with a domain' '^u_ahb_regs: 2 registers, 4 hclk' \
	  '^domain clk: 2 registers, 2 spare flops, 0 farther' '^domain hclk: 2 registers, 4 spare flops, 0 farther' \
	  '^PASS  clk register distance  largest 74.4 um from u_ahb_regs_shadow.q_reg to spare_c000_ff_clk,' \
	  '^PASS  hclk register distance  largest 47.2 um from u_ahb_regs/status_q to spare_c001_extra1_ff_hclk,' \
	  '^clusters with hclk flops near u_ahb_regs: c001 c001_extra0 c001_extra1 c002$$'; do \
	  grep -q "$$line" $(SPARE_CASE_RUNS)/pass.log || { echo "$@: no '$$line' in $(SPARE_CASE_RUNS)/pass.log"; exit 1; }; done
	$(spare_failing_cases)

# FAULTS
# The top's routed DEF without the clusters that hold the hclk spare flops
# near the AHB block, as the check reads them on the real DEF. That rule
# must pass on the real DEF first, or the fault would show nothing.
SPARE_FAULT := $(FAULTS)/spares

spare-check-fault:
	$(spare_failing_cases)
	$(call require,$(TOP)/final.def $(SPARE_TOP_LEFS))
	$(call spare_run,$(TOP)/final.def,$(SPARE_TOP_LEFS),$(SPARE_TOP_OPTIONS),$(SPARE_FAULT)/real.txt)
	@grep -q '^PASS  hclk flops near $(SPARE_UNIT) ' $(SPARE_FAULT)/real.log \
	  || { tail -5 $(SPARE_FAULT)/real.log; echo "$@: the real DEF misses the hclk rule already"; exit 1; }
	clusters=$$(sed -n 's/^clusters with hclk flops near $(SPARE_UNIT): //p' $(SPARE_FAULT)/real.log); \
	  test -n "$$clusters" || { echo "$@: no cluster near $(SPARE_UNIT) in $(SPARE_FAULT)/real.log"; exit 1; }; \
	  echo "removing clusters $$clusters"; \
	  awk -v clusters="$$clusters" '$(SPARE_DROP_AWK)' $(TOP)/final.def $(TOP)/final.def > $(SPARE_FAULT)/top.def
	@grep -m 1 '^COMPONENTS' $(SPARE_FAULT)/top.def
	$(call spare_run,$(SPARE_FAULT)/top.def,$(SPARE_TOP_LEFS),$(SPARE_TOP_OPTIONS),$(SPARE_FAULT)/top.txt)
	$(call refuted,$(SPARE_FAULT)/top.log,^FAIL  hclk flops near $(SPARE_UNIT)  0 within)

# The DEF is read twice, once to count the components to drop and once to
# write the rest under the section's count lowered to match. Their pins
# leave the nets too, because the check reads the clock nets.
SPARE_DROP_AWK := function dropped(name) { return match(name, /^spare_c[0-9]+(_extra[0-9]+)?_/) && (substr(name, 7, RLENGTH - 7) in drop) } ; \
  BEGIN { count = split(clusters, list, " "); for (k = 1; k <= count; k++) drop[list[k]] = 1 } ; \
  FNR == 1 { pass++ } ; \
  /^COMPONENTS [0-9]+ ;/ { inside = 1; if (pass == 2) { print "COMPONENTS " ($$2 - removed) " ;"; next } } ; \
  /^END COMPONENTS/ { inside = 0 } ; \
  inside && $$1 == "-" { skip = dropped($$2); if (skip && pass == 1) removed++ } ; \
  /^NETS [0-9]+ ;/ { nets = 1 } ; \
  /^END NETS/ { nets = 0 } ; \
  pass == 2 && nets && /\( spare_c/ { kept = ""; cut = 0; \
    for (k = 1; k <= NF; k++) { if ($$k == "(" && dropped($$(k + 1))) { k += 3; cut = 1 } else kept = kept " " $$k } \
    if (cut) { match($$0, /^ */); $$0 = substr($$0, 1, RLENGTH) substr(kept, 2) } } ; \
  pass == 2 && !skip { print } ; \
  skip && /;[ \t]*$$/ { skip = 0 } ; \
  END { if (!removed) { print "no component of " clusters " found" > "/dev/stderr"; exit 1 } }

.PHONY: spare-check spare-check-engine spare-check-top spare-check-cases spare-check-fault
