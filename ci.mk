# CONTINUOUS INTEGRATION
# The partition runs through global placement, and that database is checked
# and proved equal to the RTL on every landing.
ENGINE_CI_DB := $(ENGINE)/4_place_global.odb

# PLACED CHECK
# Constraints read strictly in functional mode, every endpoint timed, legal
# macros and every supply pin on the grid's nets.
ENGINE_CI_CHECK := $(ENGINE)/reports/placed_check
$(ENGINE_CI_CHECK).pass: FLOW_ENV = SIGNOFF_MODE=func CONFIG=$(ENGINE_CONFIG) SDC=$(ENGINE_SDC) \
  PLATFORM_DIR=$(PLATFORM_DIR) LIBS='$(LIB_SLOW) $(SRAM_LIBS)' DB_IN=$(ENGINE_CI_DB) REPORT=$(ENGINE_CI_CHECK).txt
$(STAMPS)/engine-placed-check: $(ENGINE_CI_DB) scripts/placed_check.tcl $(ENGINE_SETTINGS) $(ENGINE_SDC) FORCE
	$(stamp)
$(ENGINE_CI_CHECK).pass: $(STAMPS)/engine-placed-check
	@mkdir -p $(@D)
	@rm -f $(ENGINE_CI_CHECK).txt
	$(call run_layout,scripts/placed_check.tcl,$(ENGINE)/logs/placed_check.log)
	@cp $(ENGINE_CI_CHECK).txt $@

# EQUIVALENCE
# The placed netlist with its chains stitched, against the RTL with scan_en
# held at 0. The scan outputs are left out on both sides.
ENGINE_EQUIVALENCE := $(ENGINE)/equivalence
ENGINE_EQUIVALENCE_SECONDS := 600
$(ENGINE_EQUIVALENCE)/equivalent: FLOW_ENV = DB_IN=$(ENGINE_CI_DB) SCAN_OUTPUT=scan_out \
  NETLIST_OUT=$(ENGINE_EQUIVALENCE)/in/placed.v NETLIST_CUT=$(ENGINE_EQUIVALENCE)/in/netlist.v \
  EQUIVALENCE_CHECKER='$(EQUIV_VERSION)'
$(STAMPS)/engine-equivalence: $(ENGINE_CI_DB) $(ENGINE_RTL) $(WRAPPERS) scripts/equivalence_netlist.tcl tools/tools.mk $(LIB_SLOW) FORCE
	$(stamp)
$(ENGINE_EQUIVALENCE)/equivalent: $(STAMPS)/engine-equivalence
	@rm -rf $(ENGINE_EQUIVALENCE)
	@mkdir -p $(ENGINE_EQUIVALENCE)/in
	$(call run_layout,scripts/equivalence_netlist.tcl,$(ENGINE)/logs/equivalence_netlist.log)
	$(call write_reference,psc_engine,$(ENGINE_RTL) $(WRAPPERS),scan_out,$(ENGINE_EQUIVALENCE)/in/reference.v)
	$(call prove_equivalent,psc_engine,$(ENGINE_EQUIVALENCE),clk,scan_en=0,$(ENGINE_EQUIVALENCE_SECONDS))
	@cp $(ENGINE_EQUIVALENCE)/result.txt $@

# TARGETS
engine-ci: $(ENGINE_CI_CHECK).pass
engine-equivalence: $(ENGINE_EQUIVALENCE)/equivalent

ci:
	THREADS=$(THREADS) scripts/ci.sh

.PHONY: engine-ci engine-equivalence ci
