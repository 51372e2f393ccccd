# ============================================================================
# Makefile : synthesis and layout of the ntd hard macro
# ============================================================================
SHELL := /bin/bash

# Settings, tool commands and the project's own checks
include flow/config.mk
include tools/flow.mk
include scripts/checks.mk

export PLATFORM_DIR
export BUILD_DIR := $(BUILD)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage runs again when the content of one of its inputs changes, which a
# sum file per stage records. Dates alone do not count.
RTL_FILES   = $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(RTL_LIST) 2>/dev/null)
CONSTRAINTS = constraints/ntd_func.sdc constraints/ntd_shift.sdc constraints/ntd_common.tcl
SETTINGS    = flow/settings.tcl flow/config.mk

synth_inputs     = $(RTL_LIST) $(RTL_FILES) tools/synth.tcl tools/flow.mk $(CONSTRAINTS)
floorplan_inputs = $(BUILD)/synth.v flow/floorplan.tcl $(SETTINGS) $(CONSTRAINTS)
pdn_inputs       = $(BUILD)/floorplan.odb flow/pdn.tcl $(SETTINGS)
scan_inputs      = $(BUILD)/pdn.odb flow/scan_swap.tcl $(SETTINGS)
place_inputs     = $(BUILD)/scan.odb $(BUILD)/outline.tcl flow/place.tcl flow/scan_stitch.tcl \
                   $(SETTINGS) $(CONSTRAINTS)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: synth floorplan pdn scan place flow early model ci clean FORCE
.DELETE_ON_ERROR:

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn:       $(BUILD)/pdn.odb
scan:      $(BUILD)/scan.odb
place:     $(BUILD)/place.odb
flow:      place

# Constraints and taps of the placed design, in every mode and corner
early: $(BUILD)/place.def
	signoff run signoff/ntd.toml --early $(BUILD)/place.def

# Reference model self-test
model:
	python3 model/test_ntd_model.py

# Every landing: model, function checks, the flow as far as it goes, and
# the checks of the placed design
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Sum files
# ----------------------------------------------------------------------------
$(BUILD)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(BUILD)/stamps/floorplan.sum: $(BUILD)/synth.v
$(BUILD)/stamps/pdn.sum:       $(BUILD)/floorplan.odb
$(BUILD)/stamps/scan.sum:      $(BUILD)/pdn.odb
$(BUILD)/stamps/place.sum:     $(BUILD)/scan.odb

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage logs to logs/STAGE.log and adds its run time to logs/times.txt.
define timed
@mkdir -p $(BUILD)/logs
@start=$$(date +%s); \
  if $(2); then \
    echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/logs/times.txt; \
  else \
    tail -20 $(BUILD)/logs/$(1).log; exit 1; \
  fi
endef

$(BUILD)/synth.v: $(BUILD)/stamps/synth.sum
	$(call timed,synth,$(call synthesize,$(RTL_LIST),$(BUILD),$(BUILD)/logs/synth.log))

$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan.sum
	$(call timed,floorplan,$(call lay_out,flow/floorplan.tcl,$(BUILD)/logs/floorplan.log))

$(BUILD)/outline.tcl: $(BUILD)/floorplan.odb

$(BUILD)/pdn.odb: $(BUILD)/stamps/pdn.sum
	$(call timed,pdn,$(call lay_out,flow/pdn.tcl,$(BUILD)/logs/pdn.log))

$(BUILD)/scan.odb: $(BUILD)/stamps/scan.sum
	$(call timed,scan,$(call lay_out,flow/scan_swap.tcl,$(BUILD)/logs/scan.log))

$(BUILD)/place.odb: $(BUILD)/stamps/place.sum
	$(call timed,place,$(call lay_out,flow/place.tcl,$(BUILD)/logs/place.log))

$(BUILD)/place.def: $(BUILD)/place.odb
