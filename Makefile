# ============================================================================
# Makefile : synthesis and layout of the ntd hard macro
# ============================================================================
SHELL := /bin/bash

# Settings, tool commands and the project's own checks
include flow/config.mk
include tools/flow.mk
include scripts/checks.mk
include tools/equiv.mk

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
cts_inputs       = $(BUILD)/place.odb flow/cts.tcl flow/clock_report.tcl $(SETTINGS) $(CONSTRAINTS)
route_inputs     = $(BUILD)/cts.odb flow/route.tcl $(SETTINGS) $(CONSTRAINTS)
eco_inputs       = $(BUILD)/route.odb flow/eco.tcl $(SETTINGS) $(CONSTRAINTS)
final_inputs     = $(BUILD)/eco.odb flow/final.tcl flow/clock_report.tcl $(SETTINGS) $(CONSTRAINTS)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: synth floorplan pdn scan place cts route eco final views gds picture flow handoff early signoff model ci clean FORCE
.DELETE_ON_ERROR:

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn:       $(BUILD)/pdn.odb
scan:      $(BUILD)/scan.odb
place:     $(BUILD)/place.odb
cts:       $(BUILD)/cts.odb
route:     $(BUILD)/route.odb
eco:       $(BUILD)/eco.odb
final:     $(BUILD)/final.def
views:     $(BUILD)/views/ntd_slow.lib $(BUILD)/views/ntd_fast.lib
gds:       $(BUILD)/final.gds
picture:   doc/layout.png
flow:      eco final

# GDS, LEF, Liberty, netlist, SPEF and SDC for integration
handoff:   gds views

# Constraints and taps of the placed design, in every mode and corner
early: $(BUILD)/place.def
	signoff run signoff/ntd.toml --early $(BUILD)/place.def

# Whole sign-off of the final layout, then the project's own checks on it.
# Both run, and either failing fails the target.
signoff: gds views
	@status=0; \
	signoff run signoff/ntd.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory -k checks CHECK_DEF=$(BUILD)/final.def \
	  CHECK_SPEF=$(BUILD)/views/ntd.spef || status=1; \
	exit $$status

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
$(BUILD)/stamps/cts.sum:       $(BUILD)/place.odb
$(BUILD)/stamps/route.sum:     $(BUILD)/cts.odb
$(BUILD)/stamps/eco.sum:       $(BUILD)/route.odb
$(BUILD)/stamps/final.sum:     $(BUILD)/eco.odb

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

$(BUILD)/cts.odb: $(BUILD)/stamps/cts.sum
	$(call timed,cts,$(call lay_out,flow/cts.tcl,$(BUILD)/logs/cts.log))

$(BUILD)/route.odb: $(BUILD)/stamps/route.sum
	$(call timed,route,$(call lay_out,flow/route.tcl,$(BUILD)/logs/route.log))

$(BUILD)/eco.odb: $(BUILD)/stamps/eco.sum
	$(call timed,eco,$(call lay_out,flow/eco.tcl,$(BUILD)/logs/eco.log))

$(BUILD)/eco.def: $(BUILD)/eco.odb

$(BUILD)/final.def: $(BUILD)/stamps/final.sum
	$(call timed,final,$(call lay_out,flow/final.tcl,$(BUILD)/logs/final.log))

$(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/views/ntd.spef $(BUILD)/views/ntd.lef: $(BUILD)/final.def

# One session a corner
$(BUILD)/views/ntd_%.lib: $(BUILD)/final.def flow/views.tcl $(CONSTRAINTS)
	$(call timed,views_$*,VIEW_CORNER=$* $(call lay_out,flow/views.tcl,$(BUILD)/logs/views_$*.log))

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------
KIT_GDS  = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
           $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)

PYTHON_EXE    ?= python3
PICTURE_WIDTH ?= 520

# The kit ships the SRAMs without layout, so they stay empty cells.
$(BUILD)/final.gds: $(BUILD)/final.def scripts/merge_gds.py
	$(call timed,gds,$(PYTHON_EXE) scripts/merge_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --cells $(KIT_GDS) --empty 'fakeram.*' --top ntd --out $@ > $(BUILD)/logs/gds.log 2>&1)

doc/layout.png: $(BUILD)/final.def scripts/layout_image.tcl
	DEF=$< PNG=$@ WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(THREADS) -exit scripts/layout_image.tcl > $(BUILD)/logs/picture.log 2>&1
