# PICTURES
# The routed top with its spare clusters marked, and the area of the
# metal-only change with its cells and nets. The DEFs, LEFs and log are read
# as they are and never rebuilt from here; a missing one stops the rule.
PICTURES := $(BUILD)/pictures
PICTURE_STAMPS := $(PICTURES)/stamps

# picture_stamp: files read as they are, with the rule's own prerequisites
define picture_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "$@: no $$file; build it first"; exit 1; }; done
	@{ echo "$(FLOW_ENV)"; sha256sum $(1) $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

PICTURE_ENV = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF)

# SPARE CLUSTERS
$(PICTURES)/psc_spares.png: FLOW_ENV = $(PICTURE_ENV) MACRO_LEFS='$(SRAM_LEFS) $(ENGINE_LEF)' \
  DEF_IN=$(TOP)/final.def IMAGE=$@
$(PICTURE_STAMPS)/spares: flow/top/spares_picture.tcl flow/top/picture_dark.tcl FORCE
	$(call picture_stamp,$(TOP)/final.def $(SRAM_LEFS) $(ENGINE_LEF))
$(PICTURES)/psc_spares.png: $(PICTURE_STAMPS)/spares
	$(call draw_layout,flow/top/spares_picture.tcl,$(PICTURES)/logs/spares.log)
	@test -s $@ || { echo 'no picture in $@'; exit 1; }
	@grep '^spares picture:' $(PICTURES)/logs/spares.log

# METAL-ONLY CHANGE
# The touched nets are those whose pins differ from the top before the
# change, which must match the count in the change's log.
METAL_LOG := $(METAL_TOP)/logs/metal_eco.log
METAL_NETS := $(PICTURES)/metal_nets.txt

$(PICTURE_STAMPS)/metal-nets: FLOW_ENV =
$(PICTURE_STAMPS)/metal-nets: flow/top/metal_nets.py FORCE
	$(call picture_stamp,$(ECO_TOP)/final.def $(METAL_TOP)/final.def)
$(METAL_NETS): $(PICTURE_STAMPS)/metal-nets
	python3 flow/top/metal_nets.py $(ECO_TOP)/final.def $(METAL_TOP)/final.def -o $@

$(PICTURES)/psc_metal_change.png: FLOW_ENV = $(PICTURE_ENV) MACRO_LEFS='$(SRAM_LEFS) $(ECO_ENGINE_LEF)' \
  DEF_IN=$(METAL_TOP)/final.def METAL_LOG=$(METAL_LOG) METAL_NETS=$(METAL_NETS) IMAGE=$@
$(PICTURE_STAMPS)/metal: flow/top/metal_picture.tcl flow/top/picture_dark.tcl $(METAL_NETS) FORCE
	$(call picture_stamp,$(METAL_TOP)/final.def $(METAL_LOG) $(SRAM_LEFS) $(ECO_ENGINE_LEF))
$(PICTURES)/psc_metal_change.png: $(PICTURE_STAMPS)/metal
	$(call draw_layout,flow/top/metal_picture.tcl,$(PICTURES)/logs/metal.log)
	@test -s $@ || { echo 'no picture in $@'; exit 1; }
	@grep '^metal picture:' $(PICTURES)/logs/metal.log

# COMMITTED COPIES
runs/psc_spares.png: $(PICTURES)/psc_spares.png
	cp $< $@
runs/psc_metal_change.png: $(PICTURES)/psc_metal_change.png
	cp $< $@

pictures: $(PICTURES)/psc_spares.png $(PICTURES)/psc_metal_change.png
pictures-runs: runs/psc_spares.png runs/psc_metal_change.png

.PHONY: pictures pictures-runs
