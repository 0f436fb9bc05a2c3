# HAND-OFF VIEWS
# The views are made from each level's final database as it stands and never
# rebuild a level. Run them after 'make', the _eco folders after the ECO's
# build, and the 90 MHz grade's after 'make grade-all'.
HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_MODES := func shift

# The ECO'd levels, as the ECO's build leaves them.
HANDOFF_ENGINE_ECO := $(BUILD)/psc_engine_eco
HANDOFF_TOP_ECO := $(BUILD)/psc_eco

$(HANDOFF)/%: THREADS = $(HANDOFF_THREADS)

# CORNERS
# Each corner is written in a session of its own with the kit's RC rules of
# its side, as the partition's views are.
handoff_cell_lib = $(if $(filter ss_%,$(1)),$(LIB_SLOW),$(if $(filter tt_%,$(1)),$(LIB_TYPICAL),$(LIB_FAST)))
handoff_rc = $(RC_RULES_DIR)/rules.openrcx.sky130A.$(if $(filter ss_%,$(1)),max,$(if $(filter tt_%,$(1)),nom,min)).calibre

# handoff_libs: corner, partition views folder (empty for the partition)
handoff_libs = $(call handoff_cell_lib,$(1)) $(if $(2),$(SRAM_LIBS) $(2)/psc_engine_$(1).lib)

# COPIES
# handoff_copy: view, source file, stamp name
define handoff_copy
$(STAMPS)/handoff-$(3): FORCE
	$$(call check_stamp,$(2))

$(1): $(STAMPS)/handoff-$(3)
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

# PARASITICS
# handoff_spef: level, design, source folder, corner
define handoff_spef
$(STAMPS)/handoff-$(1)-$(4).spef: scripts/flat_extract.tcl FORCE
	$$(call check_stamp,$(3)/final.odb $(call handoff_rc,$(4)))

$(HANDOFF)/$(1)/$(2)_$(4).spef: FLOW_ENV = DB_IN=$(3)/final.odb RC_RULES=$(call handoff_rc,$(4)) \
  SPEF_OUT=$(HANDOFF)/$(1)/$(2)_$(4).spef
$(HANDOFF)/$(1)/$(2)_$(4).spef: $(STAMPS)/handoff-$(1)-$(4).spef
	@mkdir -p $$(@D)
	$$(call run_layout,scripts/flat_extract.tcl,$(HANDOFF)/$(1)/logs/$(4)_spef.log)
	@test -s $$@ || { echo "$$@: no parasitics written"; exit 1; }
endef

# CONSTRAINTS
# One SDC a mode, with the driving cells, written after the tree as sign-off
# reads the routed level.
# handoff_sdc: level, design, source folder, mode, settings, constraints, config, partition views folder
define handoff_sdc
$(STAMPS)/handoff-$(1)-$(4).sdc: flow/common/sdc.tcl flow/common/open.tcl $(LAYOUT_HOOKS) $(6) $(7) $(SRAM_LIBS) FORCE
	$$(call check_stamp,$(3)/final.odb $(call handoff_libs,ss_100C_1v60,$(8)))

$(HANDOFF)/$(1)/$(2)_$(4).sdc: FLOW_ENV = $$($(5)) LIBS='$(call handoff_libs,ss_100C_1v60,$(8))' \
  SIGNOFF_MODE=$(4) CLOCK_TREE_BUILT=1 DB_IN=$(3)/final.odb SDC_OUT=$(HANDOFF)/$(1)/$(2)_$(4).sdc
$(HANDOFF)/$(1)/$(2)_$(4).sdc: $(STAMPS)/handoff-$(1)-$(4).sdc
	@mkdir -p $$(@D)
	$$(call run_layout,flow/common/sdc.tcl,$(HANDOFF)/$(1)/logs/$(4)_sdc.log)
	@grep -q '^create_clock' $$@ || { echo "$$@: no clock written"; exit 1; }
endef

# TOP VIEWS
# The abstract, and one Liberty view a corner from that corner's SPEF and the
# SDC without driving cells, with the partitions by their own views.
# handoff_top_lib: level, source folder, partition views folder, corner
define handoff_top_lib
$(STAMPS)/handoff-$(1)-$(4).lib: flow/top/views.tcl flow/common/open.tcl $(LAYOUT_HOOKS) $(TOP_SETTINGS) $(TOP_SDC) \
  $(HANDOFF)/$(1)/psc_$(4).spef $(SRAM_LIBS) FORCE
	$$(call check_stamp,$(2)/final.odb $(call handoff_libs,$(4),$(3)))

$(HANDOFF)/$(1)/psc_$(4).lib: FLOW_ENV = $$(TOP_ENV) LIBS='$(call handoff_libs,$(4),$(3))' SDC_NO_DRIVERS=1 \
  CLOCK_TREE_BUILT=1 CORNER=$(4) SPEF=$(HANDOFF)/$(1)/psc_$(4).spef DB_IN=$(2)/final.odb VIEW=$(HANDOFF)/$(1)/psc_$(4).lib
$(HANDOFF)/$(1)/psc_$(4).lib: $(STAMPS)/handoff-$(1)-$(4).lib
	$$(call run_layout,flow/top/views.tcl,$(HANDOFF)/$(1)/logs/$(4)_lib.log)
	@grep -q 'cell *("psc")' $$@ || { echo "$$@: no psc cell written"; exit 1; }
endef

# handoff_top_lef: level, source folder, partition views folder
define handoff_top_lef
$(STAMPS)/handoff-$(1)-lef: flow/top/views.tcl flow/common/open.tcl $(LAYOUT_HOOKS) $(TOP_SETTINGS) $(TOP_SDC) \
  $(SRAM_LIBS) FORCE
	$$(call check_stamp,$(2)/final.odb $(call handoff_libs,ss_100C_1v60,$(3)))

$(HANDOFF)/$(1)/psc.lef: FLOW_ENV = $$(TOP_ENV) LIBS='$(call handoff_libs,ss_100C_1v60,$(3))' CLOCK_TREE_BUILT=1 \
  DB_IN=$(2)/final.odb VIEW=$(HANDOFF)/$(1)/psc.lef
$(HANDOFF)/$(1)/psc.lef: $(STAMPS)/handoff-$(1)-lef
	@mkdir -p $$(@D)
	$$(call run_layout,flow/top/views.tcl,$(HANDOFF)/$(1)/logs/lef.log)
	@grep -q '^views: obstructions' $(HANDOFF)/$(1)/logs/lef.log || { echo "$$@: the outline was not cut"; exit 1; }
endef

# LEVELS
# handoff_views: the views of a level, folder, design
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(2),.gds .v .lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# Each level's views against its DEF, GDS and netlist and the locked limits
# of its sign-off configuration, which has the level's name.
# handoff_check: level, design, source folder
define handoff_check
$(HANDOFF)/$(1)/check.txt: $(call handoff_views,$(1),$(2)) scripts/handoff_check.py signoff/$(1).limits.toml
	@python3 scripts/handoff_check.py $(HANDOFF)/$(1) --design $(2) --source $(3) --limits signoff/$(1).limits.toml > $$@.new \
	  || { cat $$@.new; rm -f $$@.new; echo "$$@: the views of $(1) fail their checks"; exit 1; }
	@mv $$@.new $$@
	@cat $$@
endef

# handoff_level: level, design, source folder, settings, constraints, config, partition views folder
define handoff_level
$(eval $(call handoff_copy,$(HANDOFF)/$(1)/$(2).gds,$(3)/final.gds,$(1)-gds))
$(eval $(call handoff_copy,$(HANDOFF)/$(1)/$(2).v,$(3)/final.v,$(1)-netlist))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_spef,$(1),$(2),$(3),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(1),$(2),$(3),$(mode),$(4),$(5),$(6),$(7))))
$(eval $(call handoff_check,$(1),$(2),$(3)))
endef

# The partition's abstract and Liberty are the views that the top was built
# with (make engine-views), copied as they are.
# handoff_partition: level, source folder
define handoff_partition
$(call handoff_level,$(1),psc_engine,$(2),ENGINE_ENV,$(ENGINE_SDC),$(ENGINE_SETTINGS),)
$(eval $(call handoff_copy,$(HANDOFF)/$(1)/psc_engine.lef,$(2)/views/psc_engine.lef,$(1)-lef))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_copy,$(HANDOFF)/$(1)/psc_engine_$(corner).lib,$(2)/views/psc_engine_$(corner).lib,$(1)-$(corner).lib)))
endef

# handoff_top: level, source folder, partition views folder
define handoff_top
$(call handoff_level,$(1),psc,$(2),TOP_ENV,$(TOP_SDC),$(TOP_SETTINGS),$(3))
$(eval $(call handoff_top_lef,$(1),$(2),$(3)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_top_lib,$(1),$(2),$(3),$(corner))))
endef

# A level is named after its build folder, so the 90 MHz grade's make
# (grade.mk) writes psc_engine_90mhz and psc_90mhz with the grade's
# settings and constraints.
HANDOFF_PARTITION := $(notdir $(ENGINE))
HANDOFF_BLOCK := $(notdir $(TOP))
$(eval $(call handoff_partition,$(HANDOFF_PARTITION),$(ENGINE)))
$(eval $(call handoff_top,$(HANDOFF_BLOCK),$(TOP),$(ENGINE)/views))

# The late changes are release 1.2's alone. The grade's make leaves them
# out, or it would write their folders with the grade's constraints.
ifeq ($(ENGINE),$(BUILD)/psc_engine)
$(eval $(call handoff_partition,psc_engine_eco,$(HANDOFF_ENGINE_ECO)))
$(eval $(call handoff_top,psc_eco,$(HANDOFF_TOP_ECO),$(HANDOFF_ENGINE_ECO)/views))
$(eval $(call handoff_top,psc_metal_eco,$(METAL_TOP),$(HANDOFF_ENGINE_ECO)/views))
endif

# PLANTED FAULTS
# Copies of the partition's checked views, each with one fault: the slow
# corner's Liberty given the fast corner's name, one pin dropped from the
# abstract, one routed net renamed in the minimum-RC SPEF. The check must
# fail on each.
HANDOFF_FAULTS := $(HANDOFF)/faults
HANDOFF_FAULT_PIN := desc_valid

# handoff_fault: name, planting command, line that the check must print
define handoff_fault
	@rm -rf $(HANDOFF_FAULTS)/$(1) && mkdir -p $(HANDOFF_FAULTS) && cp -r $(HANDOFF)/$(HANDOFF_PARTITION) $(HANDOFF_FAULTS)/$(1)
	cd $(HANDOFF_FAULTS)/$(1) && $(2)
	@{ python3 scripts/handoff_check.py $(HANDOFF_FAULTS)/$(1) --design psc_engine --source $(ENGINE) \
	  --limits signoff/$(HANDOFF_PARTITION).limits.toml; echo $$? > $(HANDOFF_FAULTS)/$(1).status; } > $(HANDOFF_FAULTS)/$(1).txt
	@grep '^FAIL' $(HANDOFF_FAULTS)/$(1).txt || true
	@test "$$(cat $(HANDOFF_FAULTS)/$(1).status)" != 0 && grep -q '^FAIL $(3)' $(HANDOFF_FAULTS)/$(1).txt \
	  || { echo "$@: the check passed on the planted fault '$(1)', log $(HANDOFF_FAULTS)/$(1).txt"; exit 1; }
	@echo "$@: the check failed on '$(1)', as it must"
endef

handoff-fault: $(HANDOFF)/$(HANDOFF_PARTITION)/check.txt
	$(call handoff_fault,corners,sed 's/psc_engine_ss_100C_1v60/psc_engine_ff_n40C_1v95/' \
	  psc_engine_ss_100C_1v60.lib > psc_engine_ff_n40C_1v95.lib,liberty clock to output)
	$(call handoff_fault,pin,awk '/^ *PIN $(HANDOFF_FAULT_PIN)$$/ { skip = 1 } !skip { print } \
	  /^ *END $(HANDOFF_FAULT_PIN)$$/ { skip = 0 }' psc_engine.lef > pin.lef && mv pin.lef psc_engine.lef,lef pins)
	$(call handoff_fault,net,awk '!done && /^\*1 / { print "*1 renamed_net"; done = 1; next } { print }' \
	  psc_engine_ff_n40C_1v95.spef > net.spef && mv net.spef psc_engine_ff_n40C_1v95.spef,spef ff_n40C_1v95)

# TARGETS
handoff-frozen: $(HANDOFF)/$(HANDOFF_PARTITION)/check.txt $(HANDOFF)/$(HANDOFF_BLOCK)/check.txt
handoff-eco: $(HANDOFF)/psc_engine_eco/check.txt $(HANDOFF)/psc_eco/check.txt
handoff-metal: $(HANDOFF)/psc_metal_eco/check.txt
handoff: handoff-frozen handoff-eco handoff-metal grade-handoff

.PHONY: handoff handoff-frozen handoff-eco handoff-metal handoff-fault
