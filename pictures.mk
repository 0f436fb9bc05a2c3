# PICTURES
# The routed top with its spare clusters marked, and its cells by role. The
# DEFs and LEFs are read as they are and never rebuilt from here; a missing
# one stops the rule.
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

# CELLS BY ROLE
# The routed top's cells by role and unit, and a picture of them. The table
# with a power column reads sign-off's power of each instance, so it follows
# a sign-off run of psc.
ROLES_READS := $(TOP)/final.def $(TOP)/4_place_global.def $(TOP)/3_scan.def $(CELL_LEF)
ROLES_POWER := $(BUILD)/signoff/psc/power/instances.tsv
ROLES_NAME := psc
roles_table = python3 scripts/cell_roles.py --final $(TOP)/final.def --placed $(TOP)/4_place_global.def \
  --synth $(TOP)/3_scan.def --lef $(CELL_LEF) --name '$(ROLES_NAME)'

$(PICTURE_STAMPS)/roles: FLOW_ENV =
$(PICTURE_STAMPS)/roles: scripts/cell_roles.py FORCE
	$(call picture_stamp,$(ROLES_READS))
$(PICTURES)/psc_roles.rst: $(PICTURE_STAMPS)/roles
	$(roles_table) --picture $(PICTURES)/psc_roles.txt > $@
$(PICTURES)/psc_roles.txt: $(PICTURES)/psc_roles.rst ;

$(PICTURES)/psc_roles_power.rst: $(PICTURE_STAMPS)/roles FORCE
	$(call require,$(ROLES_POWER))
	$(roles_table) --power $(ROLES_POWER) > $@

$(PICTURE_STAMPS)/roles-picture: FLOW_ENV =
$(PICTURE_STAMPS)/roles-picture: scripts/roles_picture.py $(PICTURES)/psc_roles.txt FORCE
	$(call picture_stamp,$(TOP)/final.def $(CELL_LEF) $(SRAM_LEFS) $(ENGINE_LEF))
$(PICTURES)/psc_roles.png: $(PICTURE_STAMPS)/roles-picture
	@mkdir -p $(PICTURES)/logs
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/roles_picture.py -rd def_in=$(TOP)/final.def \
	  -rd roles=$(PICTURES)/psc_roles.txt -rd lefs='$(CELL_LEF) $(SRAM_LEFS) $(ENGINE_LEF)' \
	  -rd title="$(ROLES_NAME): $$(sed -n 's/^Function cells (spares apart): \([0-9,]*\);.*/\1 function cells/p' $(PICTURES)/psc_roles.rst)" \
	  -rd image=$@ -rd image_width=1600 > $(PICTURES)/logs/roles.log 2>&1 || { tail -20 $(PICTURES)/logs/roles.log; exit 1; }
	@grep '^roles picture:' $(PICTURES)/logs/roles.log

roles: $(PICTURES)/psc_roles.rst $(PICTURES)/psc_roles.png
roles-power: $(PICTURES)/psc_roles_power.rst
	@cat $<

# COMMITTED COPIES
runs/psc_spares.png: $(PICTURES)/psc_spares.png
	cp $< $@
runs/psc_roles.png: $(PICTURES)/psc_roles.png
	cp $< $@

pictures: $(PICTURES)/psc_spares.png $(PICTURES)/psc_roles.png
pictures-runs: runs/psc_spares.png runs/psc_roles.png

.PHONY: pictures pictures-runs roles roles-power
