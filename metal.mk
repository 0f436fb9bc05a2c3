# METAL-ONLY CHANGE
# The CFG interrupt, made on the routed top of the design after the
# guard-zone change by reconnecting its spare cells. The partitions are
# those of the guard-zone change, untouched.
METAL_TOP := $(BUILD)/psc_metal_eco
METAL_PATCH := flow/top/metal_patch.tcl

$(METAL_TOP)/final.odb: FLOW_ENV = $(TOP_ENV) LIBS='$(LIB_SLOW) $(SRAM_LIBS) $(ECO_ENGINE)/views/psc_engine_ss_100C_1v60.lib' \
  METAL_PATCH=$(METAL_PATCH) DB_IN=$(ECO_TOP)/final.odb DB_OUT=$(METAL_TOP)/final.odb DEF_OUT=$(METAL_TOP)/final.def \
  NETLIST_OUT=$(METAL_TOP)/final.v REPORT_DIR=$(METAL_TOP)/reports
$(STAMPS)/metal-top: $(ECO_TOP)/final.odb $(ECO_ENGINE)/views/psc_engine_ss_100C_1v60.lib flow/top/metal_eco.tcl \
  $(METAL_PATCH) flow/common/spares.tcl $(TOP_COMMON) FORCE
	$(stamp)
$(METAL_TOP)/final.odb: private THREADS = $(ECO_THREADS)
$(METAL_TOP)/final.odb: $(STAMPS)/metal-top
	@mkdir -p $(METAL_TOP)/reports
	$(call run_layout,flow/top/metal_eco.tcl,$(METAL_TOP)/logs/metal_eco.log)
$(METAL_TOP)/final.def $(METAL_TOP)/final.v: $(METAL_TOP)/final.odb ;

# GDS
# As the top after the guard-zone change, from the changed DEF.
$(STAMPS)/metal-top-gds: FLOW_ENV =
$(STAMPS)/metal-top-gds: $(METAL_TOP)/final.def flow/top/gds.py $(CELL_GDS) $(SRAM_GDS) $(ECO_ENGINE)/final.gds $(SRAM_LEFS) \
  $(ECO_ENGINE_LEF) $(LAYOUT_TECH) FORCE
	$(stamp)
$(METAL_TOP)/final.gds: $(STAMPS)/metal-top-gds
	@mkdir -p $(METAL_TOP)/logs
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/top/gds.py -rd design=psc -rd def_in=$(METAL_TOP)/final.def \
	  -rd lefs='$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(ECO_ENGINE_LEF))' \
	  -rd cell_gds='$(CELL_GDS) $(SRAM_GDS)' -rd partition=psc_engine -rd partition_gds=$(ECO_ENGINE)/final.gds \
	  -rd tech=$(LAYOUT_TECH) -rd gds_out=$@ > $(METAL_TOP)/logs/gds.log 2>&1 || { tail -20 $(METAL_TOP)/logs/gds.log; exit 1; }

metal-top: $(METAL_TOP)/final.odb $(METAL_TOP)/final.gds
clean-metal:
	rm -rf $(METAL_TOP) $(STAMPS)/metal-*

.PHONY: metal-top clean-metal
