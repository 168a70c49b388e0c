SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := mmse_slot
include flow/levels.mk
BUILD_DIR ?= $(CURDIR)/build/$(LEVEL_NAME)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FILE ?= $(CURDIR)/constraints/func.sdc
NUM_CORES ?= 8
PYTHON_EXE ?= python3
export BUILD_DIR PLATFORM_DIR SDC_FILE NUM_CORES

OPENROAD := openroad -no_init -no_splash -exit
SCRIPTS ?= $(CURDIR)/flow/scripts
SYNTH := $(BUILD_DIR)/synth
FLOORPLAN := $(BUILD_DIR)/floorplan
PLACE := $(BUILD_DIR)/place
CTS := $(BUILD_DIR)/cts
ROUTE := $(BUILD_DIR)/route
ECO := $(BUILD_DIR)/eco
FINAL := $(BUILD_DIR)/final
VIEWS := $(FINAL)/views
LEVEL_FILE := $(BUILD_DIR)/level.txt
SETUP := $(SCRIPTS)/setup.tcl $(LEVEL_FILE)
MODES := func shift
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

.PHONY: synth floorplan place cts route eco final views signoff picture route_picture congestion_picture check base FORCE

synth: $(SYNTH)/1_synth.v
floorplan: $(FLOORPLAN)/2_floorplan.odb
place: $(PLACE)/3_place.odb $(PLACE)/summary.txt $(PLACE)/placed.png
cts: $(CTS)/4_cts.odb $(foreach m,$(MODES),$(CTS)/reports/cts_timing_$(m).txt)
route: $(ROUTE)/5_route.odb $(foreach s,global_route detail_route,$(foreach m,$(MODES),$(ROUTE)/reports/$(s)_timing_$(m).txt))
eco: $(ECO)/5_eco.odb $(foreach m,$(MODES),$(ECO)/reports/eco_timing_$(m).txt)
final: $(FINAL)/6_final.gds $(foreach m,$(MODES),$(FINAL)/reports/final_timing_$(m).txt) $(FINAL)/routed.png
views: $(foreach v,SS TT FF,$(VIEWS)/$(LEVEL_NAME)_$(v).lib) $(foreach m,$(MODES),$(VIEWS)/$(LEVEL_NAME)_$(m).sdc)

# A stage reruns when the content of its inputs changes, not their dates.
# Each stage keeps a list of its inputs' hashes, rewritten only when one of
# them differs, and the stage's database depends on that list.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# openroad stage: script name, log
define stage
@start=$$SECONDS; cd $(CURDIR) && $(OPENROAD) $(SCRIPTS)/$(1).tcl > $(@D)/$(1).log 2>&1 \
  || { tail -n 30 $(@D)/$(1).log; exit 1; }; \
  echo "$(1): $(@F), $$((SECONDS - start)) s"
endef

# the level's settings, rewritten only when one of them changes, so that
# every stage of the level's build folder reruns on a change of its level
$(LEVEL_FILE): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach v,$(LEVEL_SETTINGS),"$(v)=$($(v))") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
SYNTH_INPUTS := $(sort $(wildcard rtl/*.v)) $(wildcard flow/*.mk flow/*.sh flow/*.tcl) \
  $(wildcard constraints/*.sdc)

$(SYNTH)/inputs.sha256: $(SYNTH_INPUTS) $(LEVEL_FILE) FORCE
	$(stamp)

$(SYNTH)/1_synth.v: $(SYNTH)/inputs.sha256
	flow/synth.sh > $(BUILD_DIR)/synth.log 2>&1 || { tail -n 30 $(BUILD_DIR)/synth.log; exit 1; }

# floorplan
$(FLOORPLAN)/floorplan.sha256: $(SYNTH)/1_synth.v $(SCRIPTS)/floorplan.tcl $(SETUP) FORCE
	$(stamp)
$(FLOORPLAN)/2_1_floorplan.odb: $(FLOORPLAN)/floorplan.sha256
	$(call stage,floorplan)

$(FLOORPLAN)/scan_swap.sha256: $(FLOORPLAN)/2_1_floorplan.odb $(SCRIPTS)/scan_swap.tcl $(SETUP) FORCE
	$(stamp)
$(FLOORPLAN)/2_2_scan_swap.odb: $(FLOORPLAN)/scan_swap.sha256
	$(call stage,scan_swap)

$(FLOORPLAN)/pins.sha256: $(FLOORPLAN)/2_2_scan_swap.odb $(SCRIPTS)/pins.tcl $(SETUP) FORCE
	$(stamp)
$(FLOORPLAN)/2_3_pins.odb: $(FLOORPLAN)/pins.sha256
	$(call stage,pins)

$(FLOORPLAN)/macros.sha256: $(FLOORPLAN)/2_3_pins.odb $(SCRIPTS)/macros.tcl $(SETUP) FORCE
	$(stamp)
$(FLOORPLAN)/2_4_macros.odb: $(FLOORPLAN)/macros.sha256
	$(call stage,macros)

$(FLOORPLAN)/tapcell.sha256: $(FLOORPLAN)/2_4_macros.odb $(SCRIPTS)/tapcell.tcl $(SETUP) FORCE
	$(stamp)
$(FLOORPLAN)/2_5_tapcell.odb: $(FLOORPLAN)/tapcell.sha256
	$(call stage,tapcell)

$(FLOORPLAN)/pdn.sha256: $(FLOORPLAN)/2_5_tapcell.odb $(SCRIPTS)/pdn.tcl $(SETUP) FORCE
	$(stamp)
$(FLOORPLAN)/2_6_pdn.odb: $(FLOORPLAN)/pdn.sha256
	$(call stage,pdn)

$(FLOORPLAN)/spares.sha256: $(FLOORPLAN)/2_6_pdn.odb $(SCRIPTS)/spares.tcl $(SETUP) FORCE
	$(stamp)
$(FLOORPLAN)/2_floorplan.odb: $(FLOORPLAN)/spares.sha256
	$(call stage,spares)

# placement
$(PLACE)/global_place.sha256: $(FLOORPLAN)/2_floorplan.odb $(SDC_FILE) $(wildcard constraints/*.sdc) \
  $(SCRIPTS)/global_place.tcl $(SETUP) FORCE
	$(stamp)
$(PLACE)/3_1_global_place.odb: $(PLACE)/global_place.sha256
	$(call stage,global_place)

$(PLACE)/scan_stitch.sha256: $(PLACE)/3_1_global_place.odb $(SCRIPTS)/scan_stitch.tcl $(SETUP) FORCE
	$(stamp)
$(PLACE)/3_2_scan_stitch.odb: $(PLACE)/scan_stitch.sha256
	$(call stage,scan_stitch)
$(PLACE)/scan_chains.txt: $(PLACE)/3_2_scan_stitch.odb

$(PLACE)/resize.sha256: $(PLACE)/3_2_scan_stitch.odb $(SDC_FILE) $(wildcard constraints/*.sdc) \
  $(SCRIPTS)/resize.tcl $(SETUP) FORCE
	$(stamp)
$(PLACE)/3_3_resize.odb: $(PLACE)/resize.sha256
	$(call stage,resize)

$(PLACE)/detail_place.sha256: $(PLACE)/3_3_resize.odb $(SCRIPTS)/detail_place.tcl $(SETUP) FORCE
	$(stamp)
$(PLACE)/3_place.odb: $(PLACE)/detail_place.sha256
	$(call stage,detail_place)

# clock tree, routing, ECO and final
# Each stage reads the database of the one before and writes its own.
$(CTS)/cts.sha256: $(PLACE)/3_place.odb $(PLACE)/scan_chains.txt $(SDC_FILE) $(CONSTRAINTS) \
  $(SCRIPTS)/cts.tcl $(SCRIPTS)/scan_reorder.tcl $(SCRIPTS)/scan_enable.tcl $(SETUP) FORCE
	$(stamp)
$(CTS)/4_cts.odb: $(CTS)/cts.sha256
	$(call stage,cts)

$(ROUTE)/global_route.sha256: $(CTS)/4_cts.odb $(SDC_FILE) $(CONSTRAINTS) $(SCRIPTS)/global_route.tcl \
  $(SCRIPTS)/scan_enable.tcl $(SETUP) FORCE
	$(stamp)
$(ROUTE)/5_1_global_route.odb: $(ROUTE)/global_route.sha256
	$(call stage,global_route)

$(ROUTE)/detail_route.sha256: $(ROUTE)/5_1_global_route.odb $(SCRIPTS)/detail_route.tcl $(SETUP) FORCE
	$(stamp)
$(ROUTE)/5_route.odb: $(ROUTE)/detail_route.sha256
	$(call stage,detail_route)

$(ECO)/eco.sha256: $(ROUTE)/5_route.odb $(SDC_FILE) $(CONSTRAINTS) $(SCRIPTS)/eco.tcl \
  $(SCRIPTS)/scan_enable.tcl $(SETUP) FORCE
	$(stamp)
$(ECO)/5_eco.odb: $(ECO)/eco.sha256
	$(call stage,eco)

# final writes the database, DEF, netlist, SPEF and GDS together
$(FINAL)/final.sha256: $(ECO)/5_eco.odb $(SCRIPTS)/final.tcl $(SETUP) FORCE
	$(stamp)
$(FINAL)/6_final.gds: $(FINAL)/final.sha256
	$(call stage,final)
$(FINAL)/6_final.odb $(FINAL)/6_final.v $(FINAL)/6_final.spef: $(FINAL)/6_final.gds

# timing read-out of a stage in one mode, one session each: stage, database
define timing_rule
$(dir $(2))reports/$(1)_timing_$(3).sha256: $(2) constraints/$(3).sdc $(CONSTRAINTS) \
  $(SCRIPTS)/report_timing.tcl $(SETUP) FORCE
	$$(stamp)
$(dir $(2))reports/$(1)_timing_$(3).txt: $(dir $(2))reports/$(1)_timing_$(3).sha256
	@cd $(CURDIR) && STAGE=$(1) MODE=$(3) $(OPENROAD) $(SCRIPTS)/report_timing.tcl \
	  > $$(@D)/$(1)_timing_$(3).log 2>&1 || { tail -n 30 $$(@D)/$(1)_timing_$(3).log; exit 1; }
	@cat $$@
endef
$(foreach m,$(MODES),$(eval $(call timing_rule,cts,$(CTS)/4_cts.odb,$(m))))
$(foreach m,$(MODES),$(eval $(call timing_rule,global_route,$(ROUTE)/5_1_global_route.odb,$(m))))
$(foreach m,$(MODES),$(eval $(call timing_rule,detail_route,$(ROUTE)/5_route.odb,$(m))))
$(foreach m,$(MODES),$(eval $(call timing_rule,eco,$(ECO)/5_eco.odb,$(m))))
$(foreach m,$(MODES),$(eval $(call timing_rule,final,$(FINAL)/6_final.odb,$(m))))

# hand-off views, one session each: SS, TT and FF Liberty, the SDC of each mode
define view_rule
$(VIEWS)/$(1).sha256: $(FINAL)/6_final.gds $(CONSTRAINTS) $(SCRIPTS)/views.tcl scripts/read_libs.tcl $(LEVEL_FILE) FORCE
	$$(stamp)
$(VIEWS)/$(2): $(VIEWS)/$(1).sha256
	@cd $(CURDIR) && VIEW=$(1) $(OPENROAD) $(SCRIPTS)/views.tcl > $(VIEWS)/views_$(1).log 2>&1 \
	  || { tail -n 30 $(VIEWS)/views_$(1).log; exit 1; }
	@test -s $$@ && echo "views: $(2)"
endef
$(foreach v,SS TT FF,$(eval $(call view_rule,$(v),$(LEVEL_NAME)_$(v).lib)))
$(foreach m,$(MODES),$(eval $(call view_rule,$(m),$(LEVEL_NAME)_$(m).sdc)))

$(FINAL)/picture.sha256: $(FINAL)/6_final.gds $(SCRIPTS)/picture.tcl FORCE
	$(stamp)
$(FINAL)/routed.png: $(FINAL)/picture.sha256
	@echo "picture: $(@F)"
	@ODB=$(FINAL)/6_final.odb PNG=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_splash $(SCRIPTS)/picture.tcl \
	  > $(FINAL)/picture.log 2>&1 || { tail -n 30 $(FINAL)/picture.log; exit 1; }
	@test -s $@

# doc/images/routed_LEVEL.png is the level's routed picture in sixteen
# colours, committed beside release 1.2's doc/images/routed.png and the
# grade's routed_1g2.png
route_picture: $(FINAL)/routed.png
	@mkdir -p doc/images
	pngquant --force --output doc/images/routed_$(LEVEL).png 16 $<

# doc/images/congestion_LEVEL.png is the estimated routing congestion of
# the level's global route in eight colours, from scripts/congestion_map.tcl
congestion_picture: $(ROUTE)/5_1_global_route.odb
	@mkdir -p doc/images $(ROUTE)/reports
	ODB=$< PNG=$(ROUTE)/reports/congestion.png CSV=$(ROUTE)/reports/congestion.csv QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash scripts/congestion_map.tcl > $(ROUTE)/reports/congestion_map.log 2>&1 \
	  || { tail -n 30 $(ROUTE)/reports/congestion_map.log; exit 1; }
	pngquant --force --output doc/images/congestion_$(LEVEL).png 8 $(ROUTE)/reports/congestion.png

# placement reports and picture
$(PLACE)/report_place.sha256: $(PLACE)/3_place.odb $(SDC_FILE) $(wildcard constraints/*.sdc) \
  $(SCRIPTS)/report_place.tcl $(SETUP) FORCE
	$(stamp)
$(PLACE)/summary.txt: $(PLACE)/report_place.sha256
	$(call stage,report_place)
	@cat $@

$(PLACE)/picture.sha256: $(PLACE)/3_place.odb $(SCRIPTS)/picture.tcl FORCE
	$(stamp)
$(PLACE)/placed.png: $(PLACE)/picture.sha256
	@echo "picture: $(@F)"
	@QT_QPA_PLATFORM=offscreen openroad -gui -no_splash $(SCRIPTS)/picture.tcl > $(PLACE)/picture.log 2>&1 \
	  || { tail -n 30 $(PLACE)/picture.log; exit 1; }
	@test -s $@

# doc/images/placed.png is this picture in four colours, committed
picture: $(PLACE)/placed.png
	@mkdir -p doc/images
	pngquant --force --output doc/images/placed.png 4 $<

# CI-level checks: every check runs, and the tally decides. The level is
# the compact slot's, and the grade's constraints get sign-off's early check
# on the synthesized netlist.
CHECKS := signoff_design four_state unit_benches place signoff_early floorplan_targets gating vt \
  signoff_early_1g2

# Runs the checks named in the first argument by this make, then those in
# the third by the make given in the second, and tallies them.
define tally
@passed=0; failed=0; \
for name in $(1) $(addprefix own:,$(3)); do \
  echo "== $${name#own:}"; \
  case $$name in \
    own:*) run="$(2) check-$${name#own:}" ;; \
    *) run="$(MAKE) --no-print-directory check-$$name" ;; \
  esac; \
  if ( eval "$$run" ); then \
    passed=$$((passed + 1)); echo "PASS $${name#own:}"; \
  else \
    failed=$$((failed + 1)); echo "FAIL $${name#own:}"; \
  fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

check:
	$(call tally,$(CHECKS))

.PHONY: $(addprefix check-,$(CHECKS))

GRADE := $(DESIGN)_1g2

check-signoff_design:
	signoff run signoff/$(LEVEL_NAME).toml --only lock,design,bench,coverage,mutants

check-four_state:
	scripts/four_state.sh

check-unit_benches:
	@status=0; \
	for bench in $(filter-out scripts/unit_timing.sh,$(wildcard scripts/unit_*.sh)); do \
	  echo "-- $$bench"; \
	  bash $$bench || status=1; \
	done; \
	exit $$status

check-place: place

check-signoff_early: $(PLACE)/3_place.odb
	signoff run signoff/$(LEVEL_NAME).toml --early $(PLACE)/3_place.odb -D build=$(BUILD_DIR)

# The grade's constraints on the synthesized netlist, which is the same at
# every level: synthesis maps against a fixed target and reads no period
# (flow/config.mk).
check-signoff_early_1g2: $(SYNTH)/1_synth.v
	signoff run signoff/$(GRADE).toml --early $(SYNTH)/1_synth.v

check-floorplan_targets: $(PLACE)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

check-gating: $(PLACE)/3_place.odb
	ODB=$(PLACE)/3_place.odb $(OPENROAD) scripts/check_gating.tcl

check-vt: $(PLACE)/3_place.odb
	ODB=$(PLACE)/3_place.odb $(OPENROAD) scripts/check_vt.tcl

# Release 1.2, rebuilt from its own commit in a folder of its own. It is
# the base of the metal-only release 1.2.1 and the start of the grade's
# drop-in proof. Its final database must give the base-layer digest
# recorded in its release record. The thread count is pinned to that of
# the recorded build, since placement and routing repeat exactly only at
# one count.
BASE_COMMIT := 4c3fb0030e1571c8ead02d4d8c087331839a2c35
BASE_DIGEST := 846f3dfc17c61c1e7e405e39069363baf7730cca5f66544742a6bbef66429481
BASE_CORES := 12
BASE_DIR := $(CURDIR)/build/$(DESIGN)_1_2
BASE_SRC := $(BASE_DIR)/src
BASE_BUILD := $(BASE_DIR)/build
BASE_ODB := $(BASE_BUILD)/final/6_final.odb

$(BASE_SRC)/commit.txt:
	rm -rf $(BASE_SRC)
	mkdir -p $(BASE_SRC)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC)
	echo $(BASE_COMMIT) > $@

# The base's own make decides what to redo, by its own input hashes.
# Nothing of this project's make reaches it but the settings named here.
$(BASE_ODB): $(BASE_SRC)/commit.txt FORCE
	@mkdir -p $(BASE_BUILD)
	@echo "base: make final of release 1.2 in $(BASE_SRC)"
	@cd $(BASE_SRC) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) final \
	  BUILD_DIR=$(BASE_BUILD) SDC_FILE=$(BASE_SRC)/constraints/func.sdc SCRIPTS=$(BASE_SRC)/flow/scripts \
	  PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(BASE_CORES) >> $(BASE_DIR)/make.log 2>&1 \
	  || { tail -n 30 $(BASE_DIR)/make.log; exit 1; }

$(BASE_DIR)/digest.sha256: $(BASE_ODB) scripts/base_digest.tcl FORCE
	$(stamp)
$(BASE_DIR)/digest.txt: $(BASE_DIR)/digest.sha256
	ODB=$(BASE_ODB) DIGEST=$(BASE_DIGEST) LISTING=$(BASE_DIR)/instances.txt \
	  $(OPENROAD) scripts/base_digest.tcl | tee $@.log
	grep -q '^base_digest: PASS' $@.log
	mv $@.log $@

base: $(BASE_DIR)/digest.txt

# The base-layer comparison is seen to fail on a base with one filler
# moved by one site.
check-base_digest_fault: $(BASE_DIR)/digest.txt
	@ODB=$(BASE_ODB) OUT=$(BASE_DIR)/moved.odb $(OPENROAD) scripts/move_one_filler.tcl | grep '^move_one_filler:'
	@if ODB=$(BASE_DIR)/moved.odb DIGEST=$(BASE_DIGEST) $(OPENROAD) scripts/base_digest.tcl > $(BASE_DIR)/moved.log; then \
	  cat $(BASE_DIR)/moved.log; echo "base_digest_fault: FAIL, a moved filler went unseen"; exit 1; \
	fi; \
	grep '^base_digest:' $(BASE_DIR)/moved.log; rm -f $(BASE_DIR)/moved.odb; \
	echo "base_digest_fault: PASS, the moved filler fails the comparison"

# Release 1.2.1 is a metal-only change on the rebuilt base, made and
# checked by the make of its own commit ec9e3c2 in a folder of its own.
# There eco/idle.patch applies to a copy of that commit's rtl/ and tb/,
# which are release 1.2's. The project's settings are kept from it, and
# the thread counts are those of its recorded build.
R121_COMMIT := ec9e3c24cb7aa74e524203cc4c6e93ad42c33399
R121_DIR := $(CURDIR)/build/$(DESIGN)_1_2_1
R121_SRC := $(R121_DIR)/src
ECO_BUILD ?= $(CURDIR)/build/$(DESIGN)_eco
ECO_FINAL := $(ECO_BUILD)/final
R121_MAKE := cd $(R121_SRC) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD_DIR -u SDC_FILE -u SCRIPTS \
  $(MAKE) --no-print-directory BASE_DIR=$(BASE_DIR) ECO_BUILD=$(ECO_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
  NUM_CORES=$(BASE_CORES) PYTHON_EXE=$(PYTHON_EXE)

$(R121_SRC)/commit.txt:
	rm -rf $(R121_SRC)
	mkdir -p $(R121_SRC)
	git archive $(R121_COMMIT) | tar -x -C $(R121_SRC)
	echo $(R121_COMMIT) > $@

release_1_2_1: $(R121_SRC)/commit.txt $(BASE_DIR)/digest.txt
	$(R121_MAKE) metal_eco eco_views eco_design eco_synth

# Sign-off of release 1.2.1 at this commit: its signoff configuration
# here, then the own checks of its commit on its build
R121_CHECKS := final_floorplan final_vt final_gating critical clock_tree views scan_shift four_state

signoff_1_2_1: release_1_2_1
	$(call tally,signoff_run_1_2_1 base_digest_fault,$(R121_MAKE),$(R121_CHECKS))

check-signoff_run_1_2_1:
	signoff run signoff/$(DESIGN).toml -D base=$(BASE_BUILD) -D eco=$(ECO_BUILD) $(SIGNOFF_FLAGS)

# Release 1.3, the 1.2 GHz grade, built by the make of its own commit
# f648889 in a folder of its own, on the rebuilt base, at the thread count
# of its recorded build. The compact's limits in the lock fail the lock
# check of that commit's own configuration, so the grade is signed off here
# by signoff/mmse_slot_1g2.toml on that build, with the head's constraints
# at 833 ps and its commit's RTL and bench, and then by its commit's own
# checks.
R13_COMMIT := f6488893824528078be0c2c2cc5bcbcd634e96a4
R13_DIR := $(CURDIR)/build/$(DESIGN)_1_3
R13_SRC := $(R13_DIR)/src
R13_BUILD := $(R13_DIR)/build
R13_MAKE := cd $(R13_SRC) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD_DIR -u SDC_FILE -u SCRIPTS \
  $(foreach v,$(LEVEL_SETTINGS),-u $(v)) $(MAKE) --no-print-directory BUILD_DIR=$(R13_BUILD) BASE_DIR=$(BASE_DIR) \
  PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(BASE_CORES) PYTHON_EXE=$(PYTHON_EXE)
R13_CHECKS := final_floorplan final_vt final_gating critical clock_tree views scan_shift four_state

$(R13_SRC)/commit.txt:
	rm -rf $(R13_SRC)
	mkdir -p $(R13_SRC)
	git archive $(R13_COMMIT) | tar -x -C $(R13_SRC)
	echo $(R13_COMMIT) > $@

release_1_3: $(R13_SRC)/commit.txt $(BASE_DIR)/digest.txt
	$(R13_MAKE) final views

# the grade's RTL and bench are those of its commit, named by absolute paths
$(R13_DIR)/design_1g2.json: $(R13_SRC)/commit.txt scripts/eco_design.py
	$(PYTHON_EXE) scripts/eco_design.py $(R13_SRC)/design.json $(R13_SRC) > $@

signoff_1_3: release_1_3 $(R13_DIR)/design_1g2.json
	$(call tally,signoff_run_1_3,$(R13_MAKE),$(R13_CHECKS))

check-signoff_run_1_3: $(R13_DIR)/design_1g2.json
	signoff run signoff/$(GRADE).toml -D design=$(R13_DIR)/design_1g2.json -D build=$(R13_BUILD) \
	  -D base=$(BASE_BUILD) $(SIGNOFF_FLAGS)

# Sign-off of the level (the compact slot by default): release 1.2 rebuilt
# as the start of the interface proof, the level's layout to GDS and its
# views, the signoff command whole, then the project's own checks on the
# final database. Every check runs, and the tally decides.
SIGNOFF_CHECKS := signoff_run final_floorplan final_vt final_gating critical clock_tree views scan_shift four_state
FINAL_FILES := $(FINAL)/6_final.odb $(FINAL)/6_final.spef $(FINAL)/6_final.v

signoff: base final views
	$(call tally,$(SIGNOFF_CHECKS))

.PHONY: $(addprefix check-,$(SIGNOFF_CHECKS)) signoff_run_1_2_1 release_1_2_1 signoff_1_2_1 \
  signoff_run_1_3 release_1_3 signoff_1_3

# SIGNOFF_FLAGS=--record renews runs/signoff.csv. A release then runs
# signoff run --release on the same build, since one run cannot do both.
SIGNOFF_FLAGS ?=

check-signoff_run: $(FINAL_FILES) $(BASE_DIR)/digest.txt
	signoff run signoff/$(LEVEL_NAME).toml -D build=$(BUILD_DIR) -D base=$(BASE_BUILD) $(SIGNOFF_FLAGS)

check-final_floorplan: $(FINAL_FILES)
	PLACED_ODB=$(FINAL)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

check-final_vt: $(FINAL_FILES)
	ODB=$(FINAL)/6_final.odb $(OPENROAD) scripts/check_vt.tcl

check-final_gating: $(FINAL_FILES)
	ODB=$(FINAL)/6_final.odb $(OPENROAD) scripts/check_gating.tcl

# stall and broadcast paths, and the clock tree, in each mode at SS and FF;
# the bank paths and bank gate enables in function at SS and FF
check-critical: $(FINAL_FILES)
	@status=0; \
	for mode in $(MODES); do for corner in SS FF; do \
	  ODB=$(FINAL)/6_final.odb SDC=constraints/$$mode.sdc CORNER=$$corner SPEF=$(FINAL)/6_final.spef \
	    $(OPENROAD) scripts/report_critical.tcl | grep -E '^(report_critical:|stall |broadcast )' || status=1; \
	done; done; \
	for corner in SS FF; do \
	  ODB=$(FINAL)/6_final.odb SDC=constraints/func.sdc CORNER=$$corner SPEF=$(FINAL)/6_final.spef \
	    $(OPENROAD) scripts/report_bank_paths.tcl | grep '^report_bank_paths:' || status=1; \
	done; \
	exit $$status

check-clock_tree: $(FINAL_FILES)
	@status=0; \
	for mode in $(MODES); do for corner in SS FF; do \
	  ODB=$(FINAL)/6_final.odb SDC=constraints/$$mode.sdc CORNER=$$corner SPEF=$(FINAL)/6_final.spef \
	    $(OPENROAD) scripts/check_clock_tree.tcl | grep -E '^(check_clock_tree:|clock )' || status=1; \
	done; done; \
	exit $$status

# the hand-off views read against each other and the block's own timing
check-views: views
	$(PYTHON_EXE) scripts/check_views.py $(BUILD_DIR) --name $(LEVEL_NAME)

check-scan_shift: $(FINAL_FILES)
	scripts/scan_shift.sh $(FINAL)/6_final.v $(BUILD_DIR)/checks/scan_final
