# SPARE CELLS
# Every register of a level must lie within 100 um of a spare cluster, and
# the AHB block must have at least four hclk spare flops within 100 um of its
# registers. The checks read the routed DEFs as they are and never rebuild
# them.
SPARES := $(CHECKS)/spares
SPARE_LIMIT := 100
SPARE_UNIT := u_ahb_regs
SPARE_TOP_OPTIONS := --unit $(SPARE_UNIT) --domain-flops hclk --reach 100 --min-flops 4
SPARE_CASE_LEF := tests/cases/spare_cells.lef

# spare_run: DEF, LEF, options, report, with the log and its status beside the report
define spare_run
	@mkdir -p $(dir $(4))
	python3 scripts/spare_check.py $(1) --lef $(2) --limit $(SPARE_LIMIT) $(3) -o $(4) \
	  > $(basename $(4)).log 2>&1; echo $$? > $(basename $(4)).log.status
endef

# LEVELS
spare-check-engine:
	$(call require,$(ENGINE)/final.def $(CELL_LEF))
	$(call spare_run,$(ENGINE)/final.def,$(CELL_LEF),,$(SPARES)/engine.txt)
	$(call passed,$(SPARES)/engine.log,^spare check: all)

spare-check-top:
	$(call require,$(TOP)/final.def $(CELL_LEF))
	$(call spare_run,$(TOP)/final.def,$(CELL_LEF),$(SPARE_TOP_OPTIONS),$(SPARES)/top.txt)
	$(call passed,$(SPARES)/top.log,^spare check: all)

spare-check: spare-check-engine spare-check-top

# CASES
# Hand-written DEFs with a cell LEF of their own sizes, so that they run
# without a build.
SPARE_CASE_RUNS := $(SPARES)/cases

define spare_failing_cases
	$(call spare_run,tests/cases/spares_far_register.def,$(SPARE_CASE_LEF),,$(SPARE_CASE_RUNS)/far_register.txt)
	$(call refuted,$(SPARE_CASE_RUNS)/far_register.log,^FAIL  register distance  largest 150.0 um from u_core.far_q to cluster c000)
	$(call spare_run,tests/cases/spares_few_hclk.def,$(SPARE_CASE_LEF),$(SPARE_TOP_OPTIONS),$(SPARE_CASE_RUNS)/few_hclk.txt)
	$(call refuted,$(SPARE_CASE_RUNS)/few_hclk.log,^FAIL  hclk flops near u_ahb_regs  3 within)
	$(call spare_run,tests/cases/spares_none.def,$(SPARE_CASE_LEF),,$(SPARE_CASE_RUNS)/none.txt)
	$(call refuted,$(SPARE_CASE_RUNS)/none.log,^spare check: cannot check .*no spare cell)
endef

# The passing case also pins the figures counted by hand. The clock gate and
# the filler in its far corner must not count as registers, and
# u_ahb_regs_shadow is not part of u_ahb_regs.
spare-check-cases:
	$(call spare_run,tests/cases/spares_pass.def,$(SPARE_CASE_LEF),$(SPARE_TOP_OPTIONS),$(SPARE_CASE_RUNS)/pass.txt)
	$(call passed,$(SPARE_CASE_RUNS)/pass.log,^spare check: all 2 rules met)
	@for line in '^clusters: 5 ' '^registers: 4, 0 farther' '^u_ahb_regs: 2 registers, 4 hclk' \
	  '^PASS  register distance  largest 76.1 um from u_ahb_regs_shadow.q_reg ' \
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
	$(call require,$(TOP)/final.def $(CELL_LEF))
	$(call spare_run,$(TOP)/final.def,$(CELL_LEF),$(SPARE_TOP_OPTIONS),$(SPARE_FAULT)/real.txt)
	@grep -q '^PASS  hclk flops near $(SPARE_UNIT) ' $(SPARE_FAULT)/real.log \
	  || { tail -5 $(SPARE_FAULT)/real.log; echo "$@: the real DEF misses the hclk rule already"; exit 1; }
	clusters=$$(sed -n 's/^clusters with hclk flops near $(SPARE_UNIT): //p' $(SPARE_FAULT)/real.log); \
	  test -n "$$clusters" || { echo "$@: no cluster near $(SPARE_UNIT) in $(SPARE_FAULT)/real.log"; exit 1; }; \
	  echo "removing clusters $$clusters"; \
	  awk -v clusters="$$clusters" '$(SPARE_DROP_AWK)' $(TOP)/final.def $(TOP)/final.def > $(SPARE_FAULT)/top.def
	@grep -m 1 '^COMPONENTS' $(SPARE_FAULT)/top.def
	$(call spare_run,$(SPARE_FAULT)/top.def,$(CELL_LEF),$(SPARE_TOP_OPTIONS),$(SPARE_FAULT)/top.txt)
	$(call refuted,$(SPARE_FAULT)/top.log,^FAIL  hclk flops near $(SPARE_UNIT)  0 within)

# The DEF is read twice, once to count the components to drop and once to
# write the rest under the section's count lowered to match.
SPARE_DROP_AWK := BEGIN { count = split(clusters, list, " "); for (k = 1; k <= count; k++) drop[list[k]] = 1 } ; \
  FNR == 1 { pass++ } ; \
  /^COMPONENTS [0-9]+ ;/ { inside = 1; if (pass == 2) { print "COMPONENTS " ($$2 - removed) " ;"; next } } ; \
  /^END COMPONENTS/ { inside = 0 } ; \
  inside && $$1 == "-" { skip = 0; if (match($$2, /^spare_c[0-9]+(_extra[0-9]+)?_/)) skip = (substr($$2, 7, RLENGTH - 7) in drop); \
    if (skip && pass == 1) removed++ } ; \
  pass == 2 && !skip { print } ; \
  skip && /;[ \t]*$$/ { skip = 0 } ; \
  END { if (!removed) { print "no component of " clusters " found" > "/dev/stderr"; exit 1 } }

.PHONY: spare-check spare-check-engine spare-check-top spare-check-cases spare-check-fault
