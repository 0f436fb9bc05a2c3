# RELEASE NETLISTS
# The synthesized netlists of a release's sign-off configurations must stay as
# they were while later work is added. Each is built by its own rule and
# compared by sha256 with the list taken from the release run. Release 1.2 has
# five; releases 2.0, 2.1 and 2.2 add the 90 MHz grade's two. A list is written by
# make release-netlist-record from its release run (see below). The lists of
# earlier releases hold at their own commits, not at this one.
RELEASE := 2.2
RELEASE_NETLIST_LIST := tests/cases/release_$(subst .,_,$(RELEASE))_netlists.sha256
RELEASE_1.2_NETLIST_FILES := $(ENGINE)/synth.v $(TOP)/synth.v $(ECO_ENGINE)/synth.v $(ECO_TOP)/synth.v $(METAL_TOP)/synth.v
RELEASE_2.0_NETLIST_FILES := $(RELEASE_1.2_NETLIST_FILES) $(GRADE_ENGINE)/synth.v $(GRADE_TOP)/synth.v
RELEASE_2.1_NETLIST_FILES := $(RELEASE_2.0_NETLIST_FILES)
RELEASE_2.2_NETLIST_FILES := $(RELEASE_2.0_NETLIST_FILES)
RELEASE_NETLIST_FILES := $(RELEASE_$(RELEASE)_NETLIST_FILES)
RELEASE_NETLISTS := $(patsubst $(BUILD)/%,%,$(RELEASE_NETLIST_FILES))
RELEASE_CHECK := $(BUILD)/release

# The ECO top's netlist is a copy of the frozen top's, which eco.mk reads as
# it stands and never builds. The frozen top is therefore synthesized in a
# make call of its own before the copy is made. The release top's netlist
# comes from its own make (metal.mk), and the grade's from the grade's make,
# each on its own sources and constraints.
RELEASE_GRADE_FILES := $(filter $(GRADE_ENGINE)/synth.v $(GRADE_TOP)/synth.v,$(RELEASE_NETLIST_FILES))

release-netlists:
	@test -n '$(RELEASE_NETLIST_FILES)' || { echo "$@: release.mk names no netlists of release $(RELEASE)"; exit 1; }
	$(MAKE) --no-print-directory $(filter-out $(ECO_TOP)/synth.v $(METAL_TOP)/synth.v $(RELEASE_GRADE_FILES),$(RELEASE_NETLIST_FILES))
	$(MAKE) --no-print-directory $(ECO_TOP)/synth.v
	$(if $(filter $(METAL_TOP)/synth.v,$(RELEASE_NETLIST_FILES)),$(MAKE) --no-print-directory metal-synth-top)
	$(if $(RELEASE_GRADE_FILES),$(MAKE) --no-print-directory grade-src)
	$(if $(RELEASE_GRADE_FILES),$(GRADE_MAKE) $(RELEASE_GRADE_FILES))

release-netlist-check: release-netlists
	@mkdir -p $(RELEASE_CHECK)
	@scripts/netlist_hashes.sh $(RELEASE_NETLIST_LIST) $(BUILD) $(RELEASE_NETLISTS) | tee $(RELEASE_CHECK)/check.log

# Only for a new release: set RELEASE in this file, then give the run that
# built it, as in make release-netlist-record RELEASE_RUN=R20. The lists of
# earlier releases stay.
release-netlist-record:
	@test -n '$(RELEASE_RUN)' || { echo "$@: name the release run, RELEASE_RUN=..."; exit 1; }
	$(MAKE) --no-print-directory release-netlists
	{ echo "# sha256 of the synthesized netlists of release $(RELEASE) from run $(RELEASE_RUN)," \
	  "read by make release-netlist-check and written by make release-netlist-record"; \
	  cd $(BUILD) && sha256sum $(RELEASE_NETLISTS); } > $(RELEASE_NETLIST_LIST).new
	mv $(RELEASE_NETLIST_LIST).new $(RELEASE_NETLIST_LIST)
	@cat $(RELEASE_NETLIST_LIST)

# PLANTED FAULTS
# Copies of the built netlists with a list of their own, which must pass as
# they are. Then one fault at a time, on which the comparison must fail and
# name the netlist concerned and no other. The faults do not need the build
# to match the release.
RELEASE_FAULT := $(RELEASE_CHECK)/faults
RELEASE_COPIES := $(RELEASE_FAULT)/build
RELEASE_COPIES_LIST := $(RELEASE_FAULT)/copies.sha256
RELEASE_RENAMED := $(patsubst $(BUILD)/%,%,$(ENGINE)/synth.v)
RELEASE_UNLISTED := $(lastword $(RELEASE_NETLISTS))
RELEASE_MISSING := $(patsubst $(BUILD)/%,%,$(ECO_TOP)/synth.v)

# release_refuted: case, list, the netlist that must fail
define release_refuted
	@! scripts/netlist_hashes.sh $(2) $(RELEASE_COPIES) $(RELEASE_NETLISTS) > $(RELEASE_FAULT)/$(1).log 2>&1 \
	  || { cat $(RELEASE_FAULT)/$(1).log; echo "$@: the check passed with $(1)"; exit 1; }
	@test "$$(grep ': FAILS' $(RELEASE_FAULT)/$(1).log | cut -d : -f 1)" = $(3) \
	  || { cat $(RELEASE_FAULT)/$(1).log; echo "$@: $(1) was not found in $(3) alone"; exit 1; }
	@grep ': FAILS' $(RELEASE_FAULT)/$(1).log
endef

release-netlist-check-fault: release-netlists
	@rm -rf $(RELEASE_FAULT)
	@mkdir -p $(RELEASE_COPIES)
	cd $(BUILD) && cp --parents $(RELEASE_NETLISTS) $(abspath $(RELEASE_COPIES))/
	{ echo "# sha256 of copies of the netlists of release $(RELEASE)"; \
	  cd $(RELEASE_COPIES) && sha256sum $(RELEASE_NETLISTS); } > $(RELEASE_COPIES_LIST)
	scripts/netlist_hashes.sh $(RELEASE_COPIES_LIST) $(RELEASE_COPIES) $(RELEASE_NETLISTS) > $(RELEASE_FAULT)/copies.log 2>&1 \
	  || { cat $(RELEASE_FAULT)/copies.log; echo "$@: the unchanged copies failed"; exit 1; }

	@echo "one cell instance renamed in $(RELEASE_RENAMED)"
	sed -i -E '0,/^(  sky130_fd_sc_hd__[a-z0-9_]+ [^ ]+)( +\()$$/s//\1_renamed\2/' $(RELEASE_COPIES)/$(RELEASE_RENAMED)
	@test "$$(grep -c '^  sky130_fd_sc_hd__[a-z0-9_]* [^ ]*_renamed  *($$' $(RELEASE_COPIES)/$(RELEASE_RENAMED))" = 1 \
	  || { echo "$@: no instance was renamed"; exit 1; }
	$(call release_refuted,renamed,$(RELEASE_COPIES_LIST),$(RELEASE_RENAMED))
	cp $(BUILD)/$(RELEASE_RENAMED) $(RELEASE_COPIES)/$(RELEASE_RENAMED)

	@echo "no entry for $(RELEASE_UNLISTED) in the list"
	grep -v '  $(RELEASE_UNLISTED)$$' $(RELEASE_COPIES_LIST) > $(RELEASE_FAULT)/unlisted.sha256
	$(call release_refuted,unlisted,$(RELEASE_FAULT)/unlisted.sha256,$(RELEASE_UNLISTED))

	@echo "no $(RELEASE_MISSING) built"
	rm $(RELEASE_COPIES)/$(RELEASE_MISSING)
	$(call release_refuted,missing,$(RELEASE_COPIES_LIST),$(RELEASE_MISSING))

	@echo "$@: the check failed on each planted fault, as it must"

.PHONY: release-netlists release-netlist-check release-netlist-record release-netlist-check-fault
