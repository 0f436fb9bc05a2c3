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

# ANTENNA CHECK
# The routed stages judge antennas by sign-off's check, in the open tool
# (flow/common/antennas.tcl).
ANTENNA_JUDGE := openroad -no_splash -no_init -threads 1 -exit
ANTENNA_ENV = ANTENNA_JUDGE='$(ANTENNA_JUDGE)'
ANTENNA_SCRIPTS := flow/common/antennas.tcl flow/common/antenna_judge.tcl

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

# LEVEL SETTINGS
# Constraints and settings of both levels. The 90 MHz grade runs the same
# rules with its own files and build folders (grade.mk).
ENGINE_SDC := constraints/psc_engine.sdc
TOP_SDC := constraints/psc.sdc
ENGINE_CONFIG := flow/engine/config
TOP_CONFIG := flow/top/config
ENGINE_SETTINGS := $(ENGINE_CONFIG)
TOP_SETTINGS := $(TOP_CONFIG)

# RTL
WRAPPERS := rtl/psc_clock_gate.sv rtl/psc_sync.sv rtl/psc_reset_sync.sv
ENGINE_RTL := $(sort $(wildcard rtl/psc_engine*.sv))
TOP_RTL := $(filter-out $(ENGINE_RTL) $(WRAPPERS),$(sort $(wildcard rtl/psc*.sv)))
ENGINE_PORTS_RTL := rtl/psc_engine.sv

# SYNTHESIS
# count_cells: standard cells of a netlist, fill, taps and decaps left out,
# and spare cells counted apart from function cells
count_cells = awk '$$1 ~ /^sky130_fd_sc_hd__/ && $$1 !~ /__(fill|tap|decap)/ && $$2 ~ /^\\?spare_/ { spares++; next } \
  $$1 ~ /^sky130_fd_sc_hd__/ && $$1 !~ /__(fill|tap|decap)/ { cells++ } \
  $$1 ~ /__(s?df|sedf|edf)/ { flops++ } $$1 ~ /^(sky130_sram_|psc_engine)/ { blocks++ } \
  END { printf "cells %d\nflip-flops %d\nmacros and partitions %d\nspare cells %d\n", cells, flops, blocks, spares }' $(1)

ENGINE := $(BUILD)/psc_engine
TOP := $(BUILD)/psc

$(STAMPS)/synth-engine: $(ENGINE_RTL) $(WRAPPERS) $(ENGINE_SDC) tools/synth.tcl tools/tools.mk $(SRAM_LIBS) FORCE
	$(stamp)

# A stamp takes FLOW_ENV from the target that asks for it; the synthesis
# stamps and the GDS stamps clear it, so that they hash alike whichever
# target reaches them.
$(STAMPS)/synth-engine $(STAMPS)/synth-top $(STAMPS)/engine-gds $(STAMPS)/top-gds: FLOW_ENV =

$(ENGINE)/synth.v: $(STAMPS)/synth-engine
	@test -n '$(ENGINE_RTL)' || { echo 'no rtl/psc_engine*.sv yet'; exit 1; }
	$(call synthesize,psc_engine,$(ENGINE_RTL) $(WRAPPERS),,$(ENGINE_SDC),$@,$(ENGINE)/reports)
	@$(call count_cells,$@) > $(ENGINE)/reports/synth_count.txt
	@cat $(ENGINE)/reports/synth_count.txt

# The top reads the partition's RTL for its ports alone.
$(STAMPS)/synth-top: $(TOP_RTL) $(WRAPPERS) $(ENGINE_PORTS_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk $(SRAM_LIBS) FORCE
	$(stamp)

$(TOP)/synth.v: $(STAMPS)/synth-top
	@test -f rtl/psc.sv || { echo 'no rtl/psc.sv yet'; exit 1; }
	$(call synthesize,psc,$(TOP_RTL) $(WRAPPERS) $(ENGINE_PORTS_RTL),psc_engine,$(TOP_SDC),$@,$(TOP)/reports)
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

ENGINE_ENV = DESIGN=psc_engine CONFIG=$(ENGINE_CONFIG) SDC=$(ENGINE_SDC) \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
  DONT_USE='$(LAYOUT_DONT_USE)'

# The pix_ pins follow the pins of the pixel SRAM north of the partition.
PIXEL_SRAM_LEF := $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

$(ENGINE)/1_floorplan.odb: FLOW_ENV = $(ENGINE_ENV) LIBS='$(LIB_SLOW) $(SRAM_LIBS)' PIXEL_SRAM_LEF=$(PIXEL_SRAM_LEF) \
  NETLIST=$(ENGINE)/synth.v DB_OUT=$(ENGINE)/1_floorplan.odb DEF_OUT=$(ENGINE)/1_floorplan.def
$(STAMPS)/engine-1_floorplan: $(ENGINE)/synth.v $(PIXEL_SRAM_LEF) flow/engine/1_floorplan.tcl flow/common/open.tcl $(LAYOUT_HOOKS) flow/common/save.tcl $(ENGINE_SETTINGS) FORCE
	$(stamp)

# Stages from the clock tree on load the fast corner too, and those behind
# the tree read the SDC with the port budgets counted from the tree.
ENGINE_TWO_CORNERS = LIBS_FAST='$(LIB_FAST)'
ENGINE_TREE = $(ENGINE_TWO_CORNERS) CLOCK_TREE_BUILT=1

define engine_stage
$(ENGINE)/$(1).odb: FLOW_ENV = $$(ENGINE_ENV) LIBS='$$(LIB_SLOW) $$(SRAM_LIBS)' $(3) \
  DB_IN=$(ENGINE)/$(2).odb DB_OUT=$(ENGINE)/$(1).odb DEF_OUT=$(ENGINE)/$(1).def REPORT_DIR=$(ENGINE)/reports
$(STAMPS)/engine-$(1): $(ENGINE)/$(2).odb flow/engine/$(1).tcl flow/common/open.tcl $(LAYOUT_HOOKS) flow/common/save.tcl flow/common/scan.tcl flow/common/spares.tcl $(ENGINE_SETTINGS) $(ENGINE_SDC) FORCE
	$$(stamp)
endef
$(eval $(call engine_stage,2_power,1_floorplan))
$(eval $(call engine_stage,3_scan,2_power))
$(eval $(call engine_stage,4_place_global,3_scan))
$(eval $(call engine_stage,5_repair,4_place_global))
$(eval $(call engine_stage,6_place_detail,5_repair))
$(eval $(call engine_stage,7_cts,6_place_detail,$$(ENGINE_TWO_CORNERS)))
$(eval $(call engine_stage,8_route_global,7_cts,$$(ENGINE_TREE)))
$(eval $(call engine_stage,9_route_detail,8_route_global,$$(ENGINE_TREE) $$(ANTENNA_ENV)))
$(STAMPS)/engine-9_route_detail: $(ANTENNA_SCRIPTS)
$(eval $(call engine_stage,final,9_route_detail,$$(ENGINE_TREE) NETLIST_OUT=$(ENGINE)/final.v))

$(ENGINE)/%.odb: $(STAMPS)/engine-%
	@mkdir -p $(ENGINE)/reports
	$(call run_layout,flow/engine/$*.tcl,$(ENGINE)/logs/$*.log)

# GDS
# The routed DEF streamed with the kit's cell layouts. Pin shapes are copied
# from datatype 16 to 20, or the top's wires can stop short of them.
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
LAYOUT_TECH := $(PLATFORM_DIR)/sky130hd.lyt
define stream_layout
	@mkdir -p $(dir $(5))
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/gds.py -rd design=$(1) -rd def_in=$(2) \
	  -rd lefs='$(TECH_LEF) $(CELL_LEF)' -rd cell_gds='$(3)' -rd tech=$(LAYOUT_TECH) -rd gds_out=$(4) \
	  > $(5) 2>&1 || { tail -20 $(5); exit 1; }
endef

$(STAMPS)/engine-gds: $(ENGINE)/final.odb flow/common/gds.py $(CELL_GDS) $(LAYOUT_TECH) FORCE
	$(stamp)
$(ENGINE)/final.gds: $(STAMPS)/engine-gds
	$(call stream_layout,psc_engine,$(ENGINE)/final.def,$(CELL_GDS),$@,$(ENGINE)/logs/gds.log)

# REPORTS
# Setup at the slow corner and hold at the fast one, each in its own session.
ENGINE_PLACED := $(ENGINE)/6_place_detail.odb
ENGINE_READS := $(ENGINE_PLACED) flow/common/open.tcl $(LAYOUT_HOOKS) $(ENGINE_SETTINGS) $(ENGINE_SDC)
ENGINE_REPORTS := $(ENGINE)/reports/placed_ss.txt $(ENGINE)/reports/placed_ff.txt \
  $(ENGINE)/reports/congestion.txt $(ENGINE)/reports/placed.png \
  $(ENGINE)/reports/routed_ss.txt $(ENGINE)/reports/routed_tt.txt $(ENGINE)/reports/routed_ff.txt

$(STAMPS)/engine-report-%: $(ENGINE_READS) flow/engine/report.tcl FORCE
	$(stamp)
$(ENGINE)/reports/placed_ss.txt: FLOW_ENV = $(ENGINE_ENV) LIBS='$(LIB_SLOW) $(SRAM_LIBS)' CORNER=ss_100C_1v60 DB_IN=$(ENGINE_PLACED) REPORT=$@
$(ENGINE)/reports/placed_ff.txt: FLOW_ENV = $(ENGINE_ENV) LIBS='$(LIB_FAST)' CORNER=ff_n40C_1v95 DB_IN=$(ENGINE_PLACED) REPORT=$@
$(ENGINE)/reports/placed_%.txt: $(STAMPS)/engine-report-%
	$(call run_layout,flow/engine/report.tcl,$(ENGINE)/logs/report_$*.log)

# The routed partition at each corner, with the kit's RC rules of that side.
ENGINE_ROUTED_READS := $(ENGINE)/final.odb flow/common/open.tcl $(LAYOUT_HOOKS) $(ENGINE_SETTINGS) $(ENGINE_SDC)
RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
$(STAMPS)/engine-routed-%: $(ENGINE_ROUTED_READS) flow/engine/report.tcl FORCE
	$(stamp)
$(ENGINE)/reports/routed_ss.txt: FLOW_ENV = $(ENGINE_ENV) LIBS='$(LIB_SLOW)' CORNER=ss_100C_1v60 CLOCK_TREE_BUILT=1 \
  RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre DB_IN=$(ENGINE)/final.odb REPORT=$@
$(ENGINE)/reports/routed_tt.txt: FLOW_ENV = $(ENGINE_ENV) LIBS='$(LIB_TYPICAL)' CORNER=tt_025C_1v80 CLOCK_TREE_BUILT=1 \
  RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre DB_IN=$(ENGINE)/final.odb REPORT=$@
$(ENGINE)/reports/routed_ff.txt: FLOW_ENV = $(ENGINE_ENV) LIBS='$(LIB_FAST)' CORNER=ff_n40C_1v95 CLOCK_TREE_BUILT=1 \
  RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre DB_IN=$(ENGINE)/final.odb REPORT=$@
$(ENGINE)/reports/routed_%.txt: $(STAMPS)/engine-routed-%
	$(call run_layout,flow/engine/report.tcl,$(ENGINE)/logs/routed_$*.log)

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
# One session a corner, from the routed partition with extracted wires and
# the SDC without driving cells. Each corner takes the kit's RC rules of its
# own side: maximum at the slow corner, minimum at the fast one.
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ENGINE_FINAL := $(ENGINE)/final.odb
ENGINE_VIEWS := $(ENGINE)/views/psc_engine.lef $(foreach corner,$(VIEW_CORNERS),$(ENGINE)/views/psc_engine_$(corner).lib)
$(ENGINE)/views/psc_engine.lef: FLOW_ENV = $(ENGINE_ENV) LIBS='$(LIB_SLOW)' CLOCK_TREE_BUILT=1 DB_IN=$(ENGINE_FINAL) VIEW=$@
$(ENGINE)/views/psc_engine_ss_100C_1v60.lib: VIEW_LIB = $(LIB_SLOW)
$(ENGINE)/views/psc_engine_ss_100C_1v60.lib: VIEW_RC = max
$(ENGINE)/views/psc_engine_tt_025C_1v80.lib: VIEW_LIB = $(LIB_TYPICAL)
$(ENGINE)/views/psc_engine_tt_025C_1v80.lib: VIEW_RC = nom
$(ENGINE)/views/psc_engine_ff_n40C_1v95.lib: VIEW_LIB = $(LIB_FAST)
$(ENGINE)/views/psc_engine_ff_n40C_1v95.lib: VIEW_RC = min
$(ENGINE)/views/psc_engine_%.lib: FLOW_ENV = $(ENGINE_ENV) LIBS='$(VIEW_LIB)' SDC_NO_DRIVERS=1 CLOCK_TREE_BUILT=1 \
  RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.$(VIEW_RC).calibre \
  CORNER=$(patsubst $(ENGINE)/views/psc_engine_%.lib,%,$@) DB_IN=$(ENGINE_FINAL) VIEW=$@
$(STAMPS)/engine-view-%: $(ENGINE_FINAL) flow/common/open.tcl $(LAYOUT_HOOKS) $(ENGINE_SETTINGS) $(ENGINE_SDC) flow/engine/views.tcl FORCE
	$(stamp)
$(ENGINE)/views/%: $(STAMPS)/engine-view-%
	@mkdir -p $(@D)
	$(call run_layout,flow/engine/views.tcl,$(ENGINE)/logs/view_$*.log)

# TOP LAYOUT
# The partitions enter as their abstract and one Liberty view per corner,
# the SRAMs as run-time copies of the kit's LEF and Liberty.
# The SRAMs' LEF states no gate area on its inputs, so the antenna check
# and repair would not see the wires that end there. Each input pin of the
# copy gets the same 0.06 um2 as the partition's abstract.
SRAM_GATE_AREA := 0.06
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(KIT)/$(macro).lef)

$(KIT)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT *;/ { match($$0, /^ */); \
	  printf "%sANTENNAGATEAREA $(SRAM_GATE_AREA) ;\n", substr($$0, 1, RLENGTH) }' $< > $@
	@test $$(grep -c ANTENNAGATEAREA $@) -eq $$(grep -c 'DIRECTION INPUT' $<)

ENGINE_LEF := $(ENGINE)/views/psc_engine.lef
TOP_LIBS_SLOW := $(LIB_SLOW) $(SRAM_LIBS) $(ENGINE)/views/psc_engine_ss_100C_1v60.lib
TOP_LIBS_FAST := $(LIB_FAST) $(SRAM_LIBS) $(ENGINE)/views/psc_engine_ff_n40C_1v95.lib

TOP_ENV = DESIGN=psc CONFIG=$(TOP_CONFIG) SDC=$(TOP_SDC) \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
  MACRO_LEFS='$(SRAM_LEFS) $(ENGINE_LEF)' DONT_USE='$(LAYOUT_DONT_USE)'
TOP_COMMON := flow/common/open.tcl $(LAYOUT_HOOKS) flow/common/save.tcl $(TOP_SETTINGS) $(TOP_SDC)

$(TOP)/1_floorplan.odb: FLOW_ENV = $(TOP_ENV) LIBS='$(TOP_LIBS_SLOW)' \
  NETLIST=$(TOP)/synth.v DB_OUT=$(TOP)/1_floorplan.odb DEF_OUT=$(TOP)/1_floorplan.def
$(STAMPS)/top-1_floorplan: $(TOP)/synth.v flow/top/1_floorplan.tcl $(TOP_COMMON) $(ENGINE_LEF) $(SRAM_LEFS) $(TOP_LIBS_SLOW) FORCE
	$(stamp)

define top_stage
$(TOP)/$(1).odb: FLOW_ENV = $$(TOP_ENV) LIBS='$$(TOP_LIBS_SLOW)' \
  DB_IN=$(TOP)/$(2).odb DB_OUT=$(TOP)/$(1).odb DEF_OUT=$(TOP)/$(1).def
$(STAMPS)/top-$(1): $(TOP)/$(2).odb flow/top/$(1).tcl flow/common/scan.tcl flow/common/spares.tcl $$(TOP_COMMON) $$(TOP_LIBS_SLOW) FORCE
	$$(stamp)
endef
$(eval $(call top_stage,2_power,1_floorplan))
$(eval $(call top_stage,3_scan,2_power))
$(eval $(call top_stage,4_place_global,3_scan))
$(eval $(call top_stage,5_repair,4_place_global))
$(eval $(call top_stage,6_place_detail,5_repair))

# From the clock tree on, the fast corner is loaded beside the slow one, and
# behind the tree the SDC counts the port budgets from the tree.
TOP_TWO_CORNERS = LIBS_FAST='$(TOP_LIBS_FAST)' REPORT_DIR=$(TOP)/reports
TOP_TREE = $(TOP_TWO_CORNERS) CLOCK_TREE_BUILT=1

define top_routed_stage
$(TOP)/$(1).odb: FLOW_ENV = $$(TOP_ENV) LIBS='$$(TOP_LIBS_SLOW)' $(3) \
  DB_IN=$(TOP)/$(2).odb DB_OUT=$(TOP)/$(1).odb DEF_OUT=$(TOP)/$(1).def
$(STAMPS)/top-$(1): $(TOP)/$(2).odb flow/top/$(1).tcl flow/common/spares.tcl $$(TOP_COMMON) $$(TOP_LIBS_SLOW) $$(TOP_LIBS_FAST) FORCE
	$$(stamp)
endef
$(eval $(call top_routed_stage,7_cts,6_place_detail,$$(TOP_TWO_CORNERS)))
$(eval $(call top_routed_stage,8_route_global,7_cts,$$(TOP_TREE)))
$(eval $(call top_routed_stage,9_route_detail,8_route_global,$$(TOP_TREE)))
# The ECO stage works on the routed wires, extracted at the slow corner
# where the transition limit binds.
TOP_ECO = CLOCK_TREE_BUILT=1 REPORT_DIR=$(TOP)/reports RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre $(ANTENNA_ENV)
$(eval $(call top_routed_stage,10_eco,9_route_detail,$$(TOP_ECO)))
$(STAMPS)/top-10_eco: $(ANTENNA_SCRIPTS)
$(eval $(call top_routed_stage,final,10_eco,$$(TOP_TREE) NETLIST_OUT=$(TOP)/final.v))

$(TOP)/%.odb: $(STAMPS)/top-%
	@mkdir -p $(TOP)/reports
	$(call run_layout,flow/top/$*.tcl,$(TOP)/logs/$*.log)

# TOP GDS
# The routed DEF with the kit's cells and SRAMs, and the partition's own
# GDS in place of its abstract.
SRAM_GDS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
ENGINE_GDS := $(ENGINE)/final.gds
$(STAMPS)/top-gds: $(TOP)/final.odb flow/top/gds.py $(CELL_GDS) $(SRAM_GDS) $(ENGINE_GDS) $(SRAM_LEFS) $(ENGINE_LEF) $(LAYOUT_TECH) FORCE
	$(stamp)
$(TOP)/final.gds: $(STAMPS)/top-gds
	@mkdir -p $(TOP)/logs
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/top/gds.py -rd design=psc -rd def_in=$(TOP)/final.def \
	  -rd lefs='$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(ENGINE_LEF))' \
	  -rd cell_gds='$(CELL_GDS) $(SRAM_GDS)' -rd partition=psc_engine -rd partition_gds=$(ENGINE_GDS) \
	  -rd tech=$(LAYOUT_TECH) -rd gds_out=$@ > $(TOP)/logs/gds.log 2>&1 || { tail -20 $(TOP)/logs/gds.log; exit 1; }

# TOP REPORTS
# As for the partition: setup at the slow corner and hold at the fast one,
# congestion from a global route that is not kept, and a picture of the L.
# The congestion check counts every edge over the share of tracks left to
# global routing, also those that the router still finds free tracks on.
TOP_PLACED := $(TOP)/6_place_detail.odb
TOP_READS := $(TOP_PLACED) flow/common/open.tcl $(LAYOUT_HOOKS) $(TOP_SETTINGS) $(TOP_SDC)
TOP_REPORTS := $(TOP)/reports/placed_ss.txt $(TOP)/reports/placed_ff.txt \
  $(TOP)/reports/congestion.txt $(TOP)/reports/placed.png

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
# routing, the last figure of the table's Total row. It is an aim of the
# project's own, stricter than the router's overflow (tracks beyond the
# physical ones), and it is not met: at 48 bins the placement leaves 123
# tracks on 114 edges, each with free tracks, so it stands apart from the build as
# 'make congestion-check-top' and is listed in signoff/pending.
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

# The routed top for the README, drawn small; runs/psc_layout.png is this
# file, committed.
$(STAMPS)/top-routed-picture: $(TOP)/final.odb $(ENGINE_LEF) flow/top/picture.tcl FORCE
	$(stamp)
$(TOP)/reports/routed.png: FLOW_ENV = $(TOP_ENV) DEF_IN=$(TOP)/final.def IMAGE=$@ IMAGE_WIDTH=800
$(TOP)/reports/routed.png: $(STAMPS)/top-routed-picture
	$(call draw_layout,flow/top/picture.tcl,$(TOP)/logs/routed_picture.log)
	@test -s $@ || { echo 'no picture in $@'; exit 1; }

runs/psc_layout.png: $(TOP)/reports/routed.png
	cp $< $@

# CELL COUNTS
# The final netlists' cells, spare cells apart.
$(ENGINE)/reports/final_count.txt: $(ENGINE_FINAL)
	@$(call count_cells,$(ENGINE)/final.v) > $@
	@cat $@
$(TOP)/reports/final_count.txt: $(TOP)/final.odb
	@$(call count_cells,$(TOP)/final.v) > $@
	@cat $@

# TARGETS
engine-floorplan: $(ENGINE)/1_floorplan.odb
engine-power: $(ENGINE)/2_power.odb
engine-scan: $(ENGINE)/3_scan.odb
engine-place: $(ENGINE_PLACED)
engine-reports: $(ENGINE_REPORTS)
engine-cts: $(ENGINE)/7_cts.odb
engine-route: $(ENGINE)/9_route_detail.odb
engine-final: $(ENGINE_FINAL)
engine-gds: $(ENGINE)/final.gds
engine-views: $(ENGINE_VIEWS)
engine: engine-reports engine-gds engine-views $(ENGINE)/reports/final_count.txt
top-floorplan: $(TOP)/1_floorplan.odb
top-power: $(TOP)/2_power.odb
top-scan: $(TOP)/3_scan.odb
top-place: $(TOP_PLACED)
top-reports: $(TOP_REPORTS)
top-cts: $(TOP)/7_cts.odb
top-route: $(TOP)/9_route_detail.odb
top-eco: $(TOP)/10_eco.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
congestion-check-top: $(TOP)/reports/congestion.pass
top: top-gds top-reports $(TOP)/reports/routed.png $(TOP)/reports/final_count.txt

all: synth-engine engine synth-top top

clean-engine:
	rm -rf $(ENGINE) $(STAMPS)/*engine*

clean-top:
	rm -rf $(TOP) $(STAMPS)/*top*

.DEFAULT_GOAL := all
.PHONY: all kit synth-engine synth-top engine engine-floorplan engine-power engine-scan engine-place \
  engine-reports engine-views engine-cts engine-route engine-final engine-gds clean-engine \
  top top-floorplan top-power top-scan top-place top-reports top-cts top-route top-eco top-final top-gds congestion-check-top clean-top FORCE
.SECONDARY:

# CHECKS
include ci.mk
-include checks.mk
include eco.mk
include metal_src.mk
include metal.mk
-include flat.mk
include spares.mk
include handoff.mk
include pictures.mk
include grade_src.mk
include grade.mk
include release.mk
include visit.mk
include rate.mk
