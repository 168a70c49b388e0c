SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := mmse_slot
BUILD_DIR ?= $(CURDIR)/build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FILE ?= $(CURDIR)/constraints/func.sdc
NUM_CORES ?= 8
export BUILD_DIR PLATFORM_DIR SDC_FILE NUM_CORES

OPENROAD := openroad -no_init -no_splash -exit
SCRIPTS ?= $(CURDIR)/flow/scripts
SYNTH := $(BUILD_DIR)/synth
FLOORPLAN := $(BUILD_DIR)/floorplan
PLACE := $(BUILD_DIR)/place
SETUP := $(SCRIPTS)/setup.tcl

.PHONY: synth floorplan place picture check FORCE

synth: $(SYNTH)/1_synth.v
floorplan: $(FLOORPLAN)/2_floorplan.odb
place: $(PLACE)/3_place.odb $(PLACE)/summary.txt $(PLACE)/placed.png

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

# synthesis
SYNTH_INPUTS := $(sort $(wildcard rtl/*.v)) $(wildcard flow/*.mk flow/*.sh flow/*.tcl) \
  $(wildcard constraints/*.sdc)

$(SYNTH)/inputs.sha256: $(SYNTH_INPUTS) FORCE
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
$(FLOORPLAN)/2_floorplan.odb: $(FLOORPLAN)/pdn.sha256
	$(call stage,pdn)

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

$(PLACE)/resize.sha256: $(PLACE)/3_2_scan_stitch.odb $(SDC_FILE) $(wildcard constraints/*.sdc) \
  $(SCRIPTS)/resize.tcl $(SETUP) FORCE
	$(stamp)
$(PLACE)/3_3_resize.odb: $(PLACE)/resize.sha256
	$(call stage,resize)

$(PLACE)/detail_place.sha256: $(PLACE)/3_3_resize.odb $(SCRIPTS)/detail_place.tcl $(SETUP) FORCE
	$(stamp)
$(PLACE)/3_place.odb: $(PLACE)/detail_place.sha256
	$(call stage,detail_place)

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

# CI-level checks: every check runs, and the tally decides
CHECKS := signoff_design four_state unit_benches place signoff_early floorplan_targets gating vt

check:
	@passed=0; failed=0; \
	for name in $(CHECKS); do \
	  echo "== $$name"; \
	  if $(MAKE) --no-print-directory check-$$name; then \
	    passed=$$((passed + 1)); echo "PASS $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: $(addprefix check-,$(CHECKS))

check-signoff_design:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants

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
	signoff run signoff/$(DESIGN).toml --early $(PLACE)/3_place.odb

check-floorplan_targets: $(PLACE)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

check-gating: $(PLACE)/3_place.odb
	ODB=$(PLACE)/3_place.odb $(OPENROAD) scripts/check_gating.tcl

check-vt: $(PLACE)/3_place.odb
	ODB=$(PLACE)/3_place.odb $(OPENROAD) scripts/check_vt.tcl
