# Nikawiy-PSC: synthesis of both levels and the layout of both through placement.
# Every stage reruns when the hash of its inputs changes, not their dates.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

BUILD := build

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SC_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
LIB_SLOW := $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_TYPICAL := $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
LIB_FAST := $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8

# The SRAMs' Liberty limits address and mask pins to 0.04 ns, the edge of its
# own tables, which no cell meets and which stops repair at the slow corner.
# The flow reads run-time copies without that limit; the SDC sets 0.5 ns.
KIT := $(BUILD)/kit
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT)/$(macro)_TT_1p8V_25C.lib)

$(KIT)/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@
	@! grep -q 'max_transition *: *0\.04' $@

kit: $(SRAM_LIBS)

# STAMPS
# A stamp holds the sha256 of a stage's inputs, tool versions and settings,
# and is rewritten only when that changes, so make reruns the stage on content
# alone. FLOW_ENV reaches the stamp from the stage that needs it.
STAMPS := $(BUILD)/stamps
define stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; echo "$(FLOW_ENV)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# RTL
WRAPPERS := rtl/psc_clock_gate.sv rtl/psc_sync.sv rtl/psc_reset_sync.sv
ENGINE_RTL := $(sort $(wildcard rtl/psc_engine*.sv))
TOP_RTL := $(filter-out $(ENGINE_RTL) $(WRAPPERS),$(sort $(wildcard rtl/psc*.sv)))

# SYNTHESIS
# count_cells: standard cells of a netlist, fill, taps and decaps left out
count_cells = awk '$$1 ~ /^sky130_fd_sc_hd__/ && $$1 !~ /__(fill|tap|decap)/ { cells++ } \
  $$1 ~ /__(s?df|sedf|edf)/ { flops++ } $$1 ~ /^(sky130_sram_|psc_engine)/ { blocks++ } \
  END { printf "cells %d\nflip-flops %d\nmacros and partitions %d\n", cells, flops, blocks }' $(1)

ENGINE := $(BUILD)/psc_engine
TOP := $(BUILD)/psc

$(STAMPS)/synth-engine: $(ENGINE_RTL) $(WRAPPERS) constraints/psc_engine.sdc tools/synth.tcl tools/tools.mk $(SRAM_LIBS) FORCE
	$(stamp)

$(ENGINE)/synth.v: $(STAMPS)/synth-engine
	@test -n '$(ENGINE_RTL)' || { echo 'no rtl/psc_engine*.sv yet'; exit 1; }
	$(call synthesize,psc_engine,$(ENGINE_RTL) $(WRAPPERS),,constraints/psc_engine.sdc,$@,$(ENGINE)/reports)
	@$(call count_cells,$@) > $(ENGINE)/reports/synth_count.txt
	@cat $(ENGINE)/reports/synth_count.txt

# The top reads the partition's RTL for its ports alone.
$(STAMPS)/synth-top: $(TOP_RTL) $(WRAPPERS) rtl/psc_engine.sv constraints/psc.sdc tools/synth.tcl tools/tools.mk $(SRAM_LIBS) FORCE
	$(stamp)

$(TOP)/synth.v: $(STAMPS)/synth-top
	@test -f rtl/psc.sv || { echo 'no rtl/psc.sv yet'; exit 1; }
	$(call synthesize,psc,$(TOP_RTL) $(WRAPPERS) rtl/psc_engine.sv,psc_engine,constraints/psc.sdc,$@,$(TOP)/reports)
	@$(call count_cells,$@) > $(TOP)/reports/synth_count.txt
	@cat $(TOP)/reports/synth_count.txt

synth-engine: $(ENGINE)/synth.v
synth-top: $(TOP)/synth.v

# PARTITION LAYOUT
# Each stage reads the database of the one before and writes its own, with a
# DEF for the open tools and sign-off.
LAYOUT_DONT_USE := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* \
  sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dlr* \
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlclkp*

ENGINE_ENV = DESIGN=psc_engine CONFIG=flow/engine/config SDC=constraints/psc_engine.sdc \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
  DONT_USE='$(LAYOUT_DONT_USE)'

$(ENGINE)/1_floorplan.odb: FLOW_ENV = $(ENGINE_ENV) LIBS='$(LIB_SLOW) $(SRAM_LIBS)' \
  NETLIST=$(ENGINE)/synth.v DB_OUT=$(ENGINE)/1_floorplan.odb DEF_OUT=$(ENGINE)/1_floorplan.def
$(STAMPS)/engine-1_floorplan: $(ENGINE)/synth.v flow/engine/1_floorplan.tcl flow/common/open.tcl flow/common/save.tcl flow/engine/config FORCE
	$(stamp)

define engine_stage
$(ENGINE)/$(1).odb: FLOW_ENV = $$(ENGINE_ENV) LIBS='$$(LIB_SLOW) $$(SRAM_LIBS)' \
  DB_IN=$(ENGINE)/$(2).odb DB_OUT=$(ENGINE)/$(1).odb DEF_OUT=$(ENGINE)/$(1).def
$(STAMPS)/engine-$(1): $(ENGINE)/$(2).odb flow/engine/$(1).tcl flow/common/open.tcl flow/common/save.tcl flow/common/scan.tcl flow/engine/config constraints/psc_engine.sdc FORCE
	$$(stamp)
endef
$(eval $(call engine_stage,2_power,1_floorplan))
$(eval $(call engine_stage,3_scan,2_power))
$(eval $(call engine_stage,4_place_global,3_scan))
$(eval $(call engine_stage,5_repair,4_place_global))
$(eval $(call engine_stage,6_place_detail,5_repair))

$(ENGINE)/%.odb: $(STAMPS)/engine-%
	$(call run_layout,flow/engine/$*.tcl,$(ENGINE)/logs/$*.log)

# REPORTS
# Setup at the slow corner and hold at the fast one, each in its own session.
ENGINE_PLACED := $(ENGINE)/6_place_detail.odb
ENGINE_READS := $(ENGINE_PLACED) flow/common/open.tcl flow/engine/config constraints/psc_engine.sdc
ENGINE_REPORTS := $(ENGINE)/reports/placed_ss.txt $(ENGINE)/reports/placed_ff.txt \
  $(ENGINE)/reports/congestion.txt $(ENGINE)/reports/placed.png

$(STAMPS)/engine-report-%: $(ENGINE_READS) flow/engine/report.tcl FORCE
	$(stamp)
$(ENGINE)/reports/placed_ss.txt: FLOW_ENV = $(ENGINE_ENV) LIBS='$(LIB_SLOW) $(SRAM_LIBS)' CORNER=ss_100C_1v60 DB_IN=$(ENGINE_PLACED) REPORT=$@
$(ENGINE)/reports/placed_ff.txt: FLOW_ENV = $(ENGINE_ENV) LIBS='$(LIB_FAST)' CORNER=ff_n40C_1v95 DB_IN=$(ENGINE_PLACED) REPORT=$@
$(ENGINE)/reports/placed_%.txt: $(STAMPS)/engine-report-%
	$(call run_layout,flow/engine/report.tcl,$(ENGINE)/logs/report_$*.log)

$(STAMPS)/engine-congestion: $(ENGINE_READS) flow/engine/congestion.tcl FORCE
	$(stamp)
$(ENGINE)/reports/congestion.txt: FLOW_ENV = $(ENGINE_ENV) LIBS='$(LIB_SLOW) $(SRAM_LIBS)' DB_IN=$(ENGINE_PLACED) REPORT=$@
$(ENGINE)/reports/congestion.txt: $(STAMPS)/engine-congestion
	$(call run_layout,flow/engine/congestion.tcl,$(ENGINE)/logs/congestion.log)
	@sed -n -e '/GRT-0096/,/^Total/p' -e '/GRT-9011/p' -e '/GRT-0018/p' $(ENGINE)/logs/congestion.log > $@
	@grep -q '^Total' $@ || { echo 'no congestion figures in $(ENGINE)/logs/congestion.log'; rm -f $@; exit 1; }

$(STAMPS)/engine-picture: $(ENGINE_PLACED) flow/common/picture.tcl FORCE
	$(stamp)
$(ENGINE)/reports/placed.png: FLOW_ENV = $(ENGINE_ENV) DEF_IN=$(ENGINE)/6_place_detail.def IMAGE=$@
$(ENGINE)/reports/placed.png: $(STAMPS)/engine-picture
	$(call draw_layout,flow/common/picture.tcl,$(ENGINE)/logs/picture.log)
	@test -s $@ || { echo 'no picture in $@'; exit 1; }

# VIEWS FOR THE TOP
# One session a corner, from the SDC without driving cells.
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ENGINE_VIEWS := $(ENGINE)/views/psc_engine.lef $(foreach corner,$(VIEW_CORNERS),$(ENGINE)/views/psc_engine_$(corner).lib)
$(ENGINE)/views/psc_engine.lef: FLOW_ENV = $(ENGINE_ENV) LIBS='$(LIB_SLOW)' DB_IN=$(ENGINE_PLACED) VIEW=$@
$(ENGINE)/views/psc_engine_ss_100C_1v60.lib: VIEW_LIB = $(LIB_SLOW)
$(ENGINE)/views/psc_engine_tt_025C_1v80.lib: VIEW_LIB = $(LIB_TYPICAL)
$(ENGINE)/views/psc_engine_ff_n40C_1v95.lib: VIEW_LIB = $(LIB_FAST)
$(ENGINE)/views/psc_engine_%.lib: FLOW_ENV = $(ENGINE_ENV) LIBS='$(VIEW_LIB)' SDC_NO_DRIVERS=1 \
  CORNER=$(patsubst $(ENGINE)/views/psc_engine_%.lib,%,$@) DB_IN=$(ENGINE_PLACED) VIEW=$@
$(STAMPS)/engine-view-%: $(ENGINE_READS) flow/engine/views.tcl FORCE
	$(stamp)
$(ENGINE)/views/%: $(STAMPS)/engine-view-%
	@mkdir -p $(@D)
	$(call run_layout,flow/engine/views.tcl,$(ENGINE)/logs/view_$*.log)

# TOP LAYOUT
# The partitions enter as their abstract and one Liberty view per corner,
# the SRAMs as the kit's LEF and the run-time Liberty copies.
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
ENGINE_LEF := $(ENGINE)/views/psc_engine.lef
TOP_LIBS_SLOW := $(LIB_SLOW) $(SRAM_LIBS) $(ENGINE)/views/psc_engine_ss_100C_1v60.lib
TOP_LIBS_FAST := $(LIB_FAST) $(SRAM_LIBS) $(ENGINE)/views/psc_engine_ff_n40C_1v95.lib

TOP_ENV = DESIGN=psc CONFIG=flow/top/config SDC=constraints/psc.sdc \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
  MACRO_LEFS='$(SRAM_LEFS) $(ENGINE_LEF)' DONT_USE='$(LAYOUT_DONT_USE)'
TOP_COMMON := flow/common/open.tcl flow/common/save.tcl flow/top/config constraints/psc.sdc

$(TOP)/1_floorplan.odb: FLOW_ENV = $(TOP_ENV) LIBS='$(TOP_LIBS_SLOW)' \
  NETLIST=$(TOP)/synth.v DB_OUT=$(TOP)/1_floorplan.odb DEF_OUT=$(TOP)/1_floorplan.def
$(STAMPS)/top-1_floorplan: $(TOP)/synth.v flow/top/1_floorplan.tcl $(TOP_COMMON) $(ENGINE_LEF) $(SRAM_LEFS) $(TOP_LIBS_SLOW) FORCE
	$(stamp)

define top_stage
$(TOP)/$(1).odb: FLOW_ENV = $$(TOP_ENV) LIBS='$$(TOP_LIBS_SLOW)' \
  DB_IN=$(TOP)/$(2).odb DB_OUT=$(TOP)/$(1).odb DEF_OUT=$(TOP)/$(1).def
$(STAMPS)/top-$(1): $(TOP)/$(2).odb flow/top/$(1).tcl flow/common/scan.tcl $$(TOP_COMMON) $$(TOP_LIBS_SLOW) FORCE
	$$(stamp)
endef
$(eval $(call top_stage,2_power,1_floorplan))
$(eval $(call top_stage,3_scan,2_power))
$(eval $(call top_stage,4_place_global,3_scan))
$(eval $(call top_stage,5_repair,4_place_global))
$(eval $(call top_stage,6_place_detail,5_repair))

$(TOP)/%.odb: $(STAMPS)/top-%
	$(call run_layout,flow/top/$*.tcl,$(TOP)/logs/$*.log)

# TOP REPORTS
# As for the partition: setup at the slow corner and hold at the fast one,
# congestion from a global route that is not kept, and a picture of the L.
# The congestion check counts every edge over the share of tracks left to
# global routing, also those that the router still finds free tracks on.
TOP_PLACED := $(TOP)/6_place_detail.odb
TOP_READS := $(TOP_PLACED) flow/common/open.tcl flow/top/config constraints/psc.sdc
TOP_REPORTS := $(TOP)/reports/placed_ss.txt $(TOP)/reports/placed_ff.txt \
  $(TOP)/reports/congestion.txt $(TOP)/reports/placed.png $(TOP)/reports/congestion.pass

$(STAMPS)/top-report-ss: $(TOP_READS) $(TOP_LIBS_SLOW) flow/top/report.tcl FORCE
	$(stamp)
$(STAMPS)/top-report-ff: $(TOP_READS) $(TOP_LIBS_FAST) flow/top/report.tcl FORCE
	$(stamp)
$(TOP)/reports/placed_ss.txt: FLOW_ENV = $(TOP_ENV) LIBS='$(TOP_LIBS_SLOW)' CORNER=ss_100C_1v60 DB_IN=$(TOP_PLACED) REPORT=$@
$(TOP)/reports/placed_ff.txt: FLOW_ENV = $(TOP_ENV) LIBS='$(TOP_LIBS_FAST)' CORNER=ff_n40C_1v95 DB_IN=$(TOP_PLACED) REPORT=$@
$(TOP)/reports/placed_%.txt: $(STAMPS)/top-report-%
	$(call run_layout,flow/top/report.tcl,$(TOP)/logs/report_$*.log)

$(STAMPS)/top-congestion: $(TOP_READS) $(TOP_LIBS_SLOW) flow/top/congestion.tcl FORCE
	$(stamp)
$(TOP)/reports/congestion.txt: FLOW_ENV = $(TOP_ENV) LIBS='$(TOP_LIBS_SLOW)' DB_IN=$(TOP_PLACED) REPORT=$@
$(TOP)/reports/congestion.txt: $(STAMPS)/top-congestion
	$(call run_layout,flow/top/congestion.tcl,$(TOP)/logs/congestion.log)
	@sed -n -e '/GRT-0096/,/^Total/p' -e '/GRT-9010/p' -e '/GRT-9011/p' -e '/GRT-0018/p' -e '/GRT-0115/p' $(TOP)/logs/congestion.log > $@
	@grep -q '^Total' $@ || { echo 'no congestion figures in $(TOP)/logs/congestion.log'; rm -f $@; exit 1; }

# The placement passes when no gcell edge exceeds the tracks left to global
# routing, the last figure of the table's Total row.
TOP_ROUTE_OVERFLOW_LIMIT := 0
$(TOP)/reports/congestion.pass: $(TOP)/reports/congestion.txt
	@overflow=$$(awk '$$1 == "Total" { print $$NF }' $<); \
	  if [ -z "$$overflow" ] || [ "$$overflow" -gt $(TOP_ROUTE_OVERFLOW_LIMIT) ]; then \
	    echo "global route: $${overflow:-no} tracks over the held-back capacity, limit $(TOP_ROUTE_OVERFLOW_LIMIT); markers in $<.markers"; exit 1; \
	  fi; echo "global route: $$overflow tracks over the held-back capacity" > $@

$(STAMPS)/top-picture: $(TOP_PLACED) $(ENGINE_LEF) flow/top/picture.tcl FORCE
	$(stamp)
$(TOP)/reports/placed.png: FLOW_ENV = $(TOP_ENV) DEF_IN=$(TOP)/6_place_detail.def IMAGE=$@
$(TOP)/reports/placed.png: $(STAMPS)/top-picture
	$(call draw_layout,flow/top/picture.tcl,$(TOP)/logs/picture.log)
	@test -s $@ || { echo 'no picture in $@'; exit 1; }

# LATER STAGES
# Clock tree, routing and GDS are not written yet; their stages fail plainly.
engine-cts engine-route engine-gds: engine-%: $(ENGINE_PLACED)
	$(call run_layout,flow/engine/$*.tcl,$(ENGINE)/logs/$*.log)
top-cts top-route top-gds: top-%: $(TOP_PLACED)
	$(call run_layout,flow/top/$*.tcl,$(TOP)/logs/$*.log)

# TARGETS
engine-floorplan: $(ENGINE)/1_floorplan.odb
engine-power: $(ENGINE)/2_power.odb
engine-scan: $(ENGINE)/3_scan.odb
engine-place: $(ENGINE_PLACED)
engine-reports: $(ENGINE_REPORTS)
engine-views: $(ENGINE_VIEWS)
engine: engine-reports engine-views
top-floorplan: $(TOP)/1_floorplan.odb
top-power: $(TOP)/2_power.odb
top-scan: $(TOP)/3_scan.odb
top-place: $(TOP_PLACED)
top-reports: $(TOP_REPORTS)
top: top-reports

all: synth-engine engine synth-top top

clean-engine:
	rm -rf $(ENGINE) $(STAMPS)/*engine*

clean-top:
	rm -rf $(TOP) $(STAMPS)/*top*

.DEFAULT_GOAL := all
.PHONY: all kit synth-engine synth-top engine engine-floorplan engine-power engine-scan engine-place \
  engine-reports engine-views engine-cts engine-route engine-gds clean-engine \
  top top-floorplan top-power top-scan top-place top-reports top-cts top-route top-gds clean-top FORCE
.SECONDARY:
