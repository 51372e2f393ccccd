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

synth_inputs     = $(RTL_LIST) $(RTL_FILES) tools/synth.tcl tools/flow.mk flow/config.mk $(CONSTRAINTS)
floorplan_inputs = $(BUILD)/synth.v flow/floorplan.tcl $(SETTINGS) $(CONSTRAINTS)
pdn_inputs       = $(BUILD)/floorplan.odb flow/pdn.tcl $(SETTINGS)
scan_inputs      = $(BUILD)/pdn.odb flow/scan_swap.tcl $(SETTINGS)
place_inputs     = $(BUILD)/scan.odb $(BUILD)/outline.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl \
                   $(SETTINGS) $(CONSTRAINTS)
place_inputs    += flow/port_buffers.tcl flow/vt_plan.tcl flow/scan_enable_tree.tcl
cts_inputs       = $(BUILD)/place.odb flow/cts.tcl flow/scene_check.tcl flow/vt_plan.tcl flow/clock_report.tcl $(SETTINGS) $(CONSTRAINTS)
route_inputs     = $(BUILD)/cts.odb flow/route.tcl flow/scene_check.tcl $(SETTINGS) $(CONSTRAINTS)
eco_inputs       = $(BUILD)/route.odb flow/eco.tcl flow/scene_check.tcl scripts/extract_spef.tcl \
                   scripts/spef_capacitance.py $(SETTINGS) $(CONSTRAINTS)
recover_inputs   = $(BUILD)/eco.odb $(BUILD)/eco.spef flow/recover.tcl flow/scene_check.tcl $(SETTINGS) $(CONSTRAINTS)
final_inputs     = $(BUILD)/recover.odb flow/final.tcl flow/scene_check.tcl flow/clock_report.tcl scripts/extract_spef.tcl $(SETTINGS) \
                   $(CONSTRAINTS)

# Speed grades of the one layout: each grade's sign-off configuration and
# the core period in ps that its modes set
GRADES               = ntd ntd_1g6
GRADE_PERIOD_ntd     = 680
GRADE_PERIOD_ntd_1g6 = 625

# Hand-off views and the folder that collects them. The timing models are
# written for each mode and corner and serve both grades. The block's
# constraints are written for each grade and mode, and the parent's for
# each grade, mode and corner.
VIEWS       = $(BUILD)/views
HANDOFF     = $(BUILD)/handoff
MODES       = func shift
MODEL_VIEWS = $(foreach mode,$(MODES),$(VIEWS)/ntd_$(mode)_slow.lib $(VIEWS)/ntd_$(mode)_fast.lib)
SDC_VIEWS   = $(foreach grade,$(GRADES),$(VIEWS)/$(grade)_func.sdc $(VIEWS)/$(grade)_shift.sdc)
parent_sdc  = $(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(VIEWS)/$(grade)_parent_$(mode)_$(1).sdc))
PARENT_SDC  = $(call parent_sdc,slow) $(call parent_sdc,fast)
VIEW_FILES  = $(MODEL_VIEWS) $(SDC_VIEWS) $(PARENT_SDC) \
              $(VIEWS)/ntd.v $(VIEWS)/ntd_pg.v $(VIEWS)/ntd.lef

# Port shifts at the crosstalk bound, which the parent constraints carry
SI_SHIFTS = $(CHECK_DIR)/si/port_shifts.tsv

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: synth floorplan pdn scan place cts route eco recover final views gds picture flow handoff check-abstract \
        check-views check-pins check-models check-parent parent-timing parent-drop port-timing early signoff model ci \
        test-liberty clean FORCE
.DELETE_ON_ERROR:

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn:       $(BUILD)/pdn.odb
scan:      $(BUILD)/scan.odb
place:     $(BUILD)/place.odb
cts:       $(BUILD)/cts.odb
route:     $(BUILD)/route.odb
eco:       $(BUILD)/eco.odb
recover:   $(BUILD)/recover.odb
final:     $(BUILD)/final.def
views:     $(VIEW_FILES)
gds:       $(BUILD)/final.gds
picture:   doc/layout.png
flow:      recover final


# Constraints and taps of the placed design, in every mode and corner
early: $(BUILD)/place.def
	signoff run signoff/ntd.toml --early $(BUILD)/place.def

# Whole sign-off of the final layout at each speed grade, one after the
# other, then the project's own checks on it. All three run, and any one
# failing fails the target. SIGNOFF_ARGS=--release adds the release bars,
# which the 1.6 GHz grade gets only while GRADE_RELEASE is yes. Every other
# argument, such as --record, goes to both runs. The parent constraints
# wait for the crosstalk check, whose port shifts they carry.
SIGNOFF_ARGS  ?=
GRADE_RELEASE ?= yes

ifneq ($(words $(filter yes no,$(GRADE_RELEASE))) $(words $(GRADE_RELEASE)),1 1)
$(error GRADE_RELEASE is '$(GRADE_RELEASE)', not yes or no)
endif
grade_signoff_args = $(if $(filter yes,$(GRADE_RELEASE)),$(SIGNOFF_ARGS),$(filter-out --release,$(SIGNOFF_ARGS)))

signoff: gds $(filter-out $(PARENT_SDC),$(VIEW_FILES))
	@status=0; \
	signoff run signoff/ntd.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/ntd_1g6.toml -j $(THREADS) $(grade_signoff_args) || status=1; \
	$(MAKE) --no-print-directory -k checks CHECK_DEF=$(BUILD)/final.def \
	  CHECK_SPEF=$(BUILD)/views/ntd.spef || status=1; \
	exit $$status

# Reference model self-test
model:
	python3 model/test_ntd_model.py

# The project's Liberty reader on every kit file that the flow reads, at
# each corner
LIBERTY_FILES = $(sort $(foreach pvt,SS FF TT,$(call corner_libs,$(pvt))))

test-liberty:
	python3 tests/test_liberty.py $(LIBERTY_FILES)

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
$(BUILD)/stamps/recover.sum:   $(BUILD)/eco.odb
$(BUILD)/stamps/final.sum:     $(BUILD)/recover.odb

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

$(BUILD)/eco.def $(BUILD)/eco.spef: $(BUILD)/eco.odb

$(BUILD)/recover.odb: $(BUILD)/stamps/recover.sum
	$(call timed,recover,$(call lay_out,flow/recover.tcl,$(BUILD)/logs/recover.log))

$(BUILD)/final.def: $(BUILD)/stamps/final.sum
	$(call timed,final,$(call lay_out,flow/final.tcl,$(BUILD)/logs/final.log))

$(BUILD)/final.odb $(BUILD)/final.spef: $(BUILD)/final.def

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Parasitics as sign-off extracts them, then timing models by corner,
# constraints by grade and mode, netlists without and with supply pins, and
# the abstract, each written from the final database. Like the stages, each
# view is written again when the content of its inputs changes.
views_spef_inputs     = $(BUILD)/final.def scripts/extract_spef.tcl
views_model_inputs    = $(BUILD)/final.def $(VIEWS)/ntd.spef flow/views.tcl $(CONSTRAINTS)
views_parent_inputs   = $(BUILD)/final.def $(VIEWS)/ntd.spef flow/parent_constraints.tcl $(CONSTRAINTS) $(SI_SHIFTS)
views_netlist_inputs  = $(BUILD)/final.def flow/views.tcl
views_abstract_inputs = $(BUILD)/final.def scripts/abstract_lef.tcl scripts/rects.tcl scripts/layout_shapes.tcl

$(BUILD)/stamps/views_spef.sum:     $(BUILD)/final.def
$(BUILD)/stamps/views_model.sum:    $(BUILD)/final.def $(VIEWS)/ntd.spef
$(BUILD)/stamps/views_parent.sum:   $(BUILD)/final.def $(VIEWS)/ntd.spef $(SI_SHIFTS)
$(BUILD)/stamps/views_netlist.sum:  $(BUILD)/final.def
$(BUILD)/stamps/views_abstract.sum: $(BUILD)/final.def

$(VIEWS)/ntd.spef: $(BUILD)/stamps/views_spef.sum
	@mkdir -p $(VIEWS)
	$(call timed,extract,DEF=$(BUILD)/final.def SPEF=$@ $(openroad_run) scripts/extract_spef.tcl > $(BUILD)/logs/extract.log 2>&1)

# The models hold no arc that depends on the core period, so one set
# serves both grades. They are written at the 1.47 GHz period.
$(MODEL_VIEWS): $(VIEWS)/ntd_%.lib: $(BUILD)/stamps/views_model.sum
	$(call timed,views_$*,VIEW=$* CORE_PERIOD_PS=$(GRADE_PERIOD_ntd) \
	  $(call lay_out,flow/views.tcl,$(BUILD)/logs/views_$*.log))

# Parent constraints of both grades and modes, one session for each corner,
# with the port shifts at the crosstalk bound that make check-si writes
$(SI_SHIFTS):
	$(MAKE) --no-print-directory check-si CHECK_DEF=$(BUILD)/final.def

PARENT_SDC_ENV = CORE_PERIOD_PS=$(GRADE_PERIOD_ntd) PERIOD_ntd=$(GRADE_PERIOD_ntd) PERIOD_ntd_1g6=$(GRADE_PERIOD_ntd_1g6)

$(call parent_sdc,slow) &: $(BUILD)/stamps/views_parent.sum
	@mkdir -p $(VIEWS)
	$(call timed,parent_slow,CORNER=slow SHIFTS=$(SI_SHIFTS) $(PARENT_SDC_ENV) \
	  $(openroad_run) flow/parent_constraints.tcl > $(BUILD)/logs/parent_slow.log 2>&1)

$(call parent_sdc,fast) &: $(BUILD)/stamps/views_parent.sum
	@mkdir -p $(VIEWS)
	$(call timed,parent_fast,CORNER=fast SHIFTS=$(SI_SHIFTS) $(PARENT_SDC_ENV) \
	  $(openroad_run) flow/parent_constraints.tcl > $(BUILD)/logs/parent_fast.log 2>&1)

$(VIEWS)/ntd_func.sdc $(VIEWS)/ntd_shift.sdc: $(VIEWS)/ntd_%.sdc: $(BUILD)/stamps/views_model.sum
	$(call timed,views_$*,VIEW=$* SDC_OUT=$@ CORE_PERIOD_PS=$(GRADE_PERIOD_ntd) \
	  $(call lay_out,flow/views.tcl,$(BUILD)/logs/views_$*.log))

$(VIEWS)/ntd_1g6_func.sdc $(VIEWS)/ntd_1g6_shift.sdc: $(VIEWS)/ntd_1g6_%.sdc: $(BUILD)/stamps/views_model.sum
	$(call timed,views_1g6_$*,VIEW=$* SDC_OUT=$@ CORE_PERIOD_PS=$(GRADE_PERIOD_ntd_1g6) \
	  $(call lay_out,flow/views.tcl,$(BUILD)/logs/views_1g6_$*.log))

$(VIEWS)/ntd.v $(VIEWS)/ntd_pg.v &: $(BUILD)/stamps/views_netlist.sum
	$(call timed,views_netlist,VIEW=netlist $(call lay_out,flow/views.tcl,$(BUILD)/logs/views_netlist.log))

$(VIEWS)/ntd.lef: $(BUILD)/stamps/views_abstract.sum
	$(call timed,abstract,ABSTRACT_LEF=$@ $(call lay_out,scripts/abstract_lef.tcl,$(BUILD)/logs/abstract.log))

# The abstract read back into a fresh database against the final DEF. Name
# another file as ABSTRACT_LEF to check that one.
ABSTRACT_LEF ?= $(VIEWS)/ntd.lef

check-abstract: $(ABSTRACT_LEF) $(BUILD)/final.def scripts/check_abstract.tcl scripts/rects.tcl scripts/layout_shapes.tcl
	@mkdir -p $(BUILD)/reports
	@LEF=$(ABSTRACT_LEF) DEF=$(BUILD)/final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(openroad_run) scripts/check_abstract.tcl > $(BUILD)/logs/check_abstract.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL) |^      |^abstract check' $(BUILD)/logs/check_abstract.log | tee $(BUILD)/reports/abstract_check.rpt; \
	grep -q '^abstract check: 0 failed' $(BUILD)/logs/check_abstract.log && exit $$status || exit 1

# Arcs at every port in every model and the same timing groups in all four,
# both modes' constraints of each grade in plain numbers with the clk_core
# period and every bound at the grade's period, the parent constraints with
# the mode's clocks and each bound at the period or derived from it, and no
# path of this machine in any hand-off file
HANDOFF_SOURCES = $(BUILD)/final.gds $(VIEW_FILES) $(VIEWS)/ntd.spef
SDC_CHECKS      = $(foreach grade,$(GRADES),$(foreach mode,func shift, \
                    $(mode):$(GRADE_PERIOD_$(grade))=$(VIEWS)/$(grade)_$(mode).sdc))

PARENT_CHECKS   = $(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(foreach corner,slow fast, \
                    $(mode):$(corner):$(GRADE_PERIOD_$(grade))=$(VIEWS)/$(grade)_parent_$(mode)_$(corner).sdc)))

check-views: $(HANDOFF_SOURCES) scripts/check_views.py scripts/liberty.py
	python3 scripts/check_views.py --netlist $(VIEWS)/ntd.v \
	  --lib $(MODEL_VIEWS) \
	  --sdc $(strip $(SDC_CHECKS)) \
	  --parent-sdc $(strip $(PARENT_CHECKS)) \
	  --files $(HANDOFF_SOURCES)

# The timing models timed in a parent that reads them with the parent
# constraints of one grade, both modes and corners in one session, port by
# port against the slack of a sign-off run of the same layout at that grade.
# A port whose paths sign-off never lists as the worst at their registers is
# compared with the flat layout's slack, timed from sign-off's reference
# registers. SIGNOFF_RUN and SIGNOFF_RUN_1G6 name the output folders of the
# 1.47 and 1.6 GHz runs. A port fails where the model is optimistic by more
# than SETUP_BOUND ps for setup or HOLD_BOUND ps for hold, or where it has no
# figure on one side and the design plan does not leave it out.
SIGNOFF_RUN       ?= build/signoff/ntd
SIGNOFF_RUN_1G6   ?= build/signoff/ntd_1g6
GRADE_RUN_ntd      = $(SIGNOFF_RUN)
GRADE_RUN_ntd_1g6  = $(SIGNOFF_RUN_1G6)
SETUP_BOUND       ?= 5
HOLD_BOUND        ?= 1
MODEL_CONTEXT     ?= $(BUILD)/model_context
MODEL_SCENES       = func_slow func_fast shift_slow shift_fast
MODEL_CHECKS       = $(addprefix check-models-,$(GRADES))
PARENT_KIT_LEFS    = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef
PARENT_KIT_LIB     = $(KIT_LIB)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz

.PHONY: $(MODEL_CHECKS)
check-models: $(MODEL_CHECKS)

$(MODEL_CHECKS): export LIBS_SS = $(strip $(call corner_libs,SS))
$(MODEL_CHECKS): export LIBS_FF = $(strip $(call corner_libs,FF))
$(MODEL_CHECKS): check-models-%: $(MODEL_VIEWS) $(PARENT_SDC) $(VIEWS)/ntd.lef $(VIEWS)/ntd.spef \
                 scripts/model_context.tcl scripts/model_context.py scripts/reference_arrival.tcl \
                 scripts/reference_pins.tcl doc/plan.rst
	@rm -rf $(MODEL_CONTEXT)/$*
	@mkdir -p $(MODEL_CONTEXT)/$*
	@echo "$*: models at $(GRADE_PERIOD_$*) ps against $(GRADE_RUN_$*)"
	@work=$(MODEL_CONTEXT)/$*; pids=""; \
	for scene in $(MODEL_SCENES); do \
	  mode=$${scene%_*}; pvt=$$([ $${scene#*_} = slow ] && echo SS || echo FF); libs=LIBS_$$pvt; \
	  CORE_PERIOD_PS=$(GRADE_PERIOD_$*) DEF=$(BUILD)/final.def SPEF=$(VIEWS)/ntd.spef LIBS="$${!libs}" \
	    SDC=constraints/ntd_$$mode.sdc OUT=$$work/reference_$$scene.tsv PORT_OUT=$$work/flat_$$scene.tsv \
	    REFERENCE_SDC=$(GRADE_RUN_$*)/timing/$$mode/$$pvt/effective.sdc \
	    $(openroad_run) scripts/reference_arrival.tcl > $$work/reference_$$scene.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for scene in $(MODEL_SCENES); do \
	  if [ ! -s $$work/flat_$$scene.tsv ]; then tail -3 $$work/reference_$$scene.log; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL model context $*: flat port slacks"; exit 1; fi
	MODELS="$(foreach scene,$(MODEL_SCENES),$(scene)=$(VIEWS)/ntd_$(scene).lib)" \
	PARENT_SDC="$(foreach scene,$(MODEL_SCENES),$(scene)=$(VIEWS)/$*_parent_$(scene).sdc)" \
	LIBS_slow=$(call PARENT_KIT_LIB,SS) LIBS_fast=$(call PARENT_KIT_LIB,FF) LEFS="$(PARENT_KIT_LEFS)" \
	ABSTRACT=$(VIEWS)/ntd.lef WORK=$(MODEL_CONTEXT)/$* \
	  $(openroad_run) scripts/model_context.tcl > $(MODEL_CONTEXT)/$*/parent.log 2>&1 \
	  || { tail -5 $(MODEL_CONTEXT)/$*/parent.log; exit 1; }
	python3 scripts/model_context.py --work $(MODEL_CONTEXT)/$* --signoff $(GRADE_RUN_$*) --grade $* \
	  --parent-sdc $(foreach scene,$(MODEL_SCENES),$(scene)=$(VIEWS)/$*_parent_$(scene).sdc) \
	  --plan doc/plan.rst --setup-bound $(SETUP_BOUND) --hold-bound $(HOLD_BOUND) --shifts $(SI_SHIFTS)

# Static drop of the final layout with the parent's Pad straps and cuts of
# check-parent in the path, beside that with ideal M9 straps, on the power
# of each grade's sign-off runs over the window and the whole run. The
# straps are fed at their ends on the block's edges, and then also every
# PARENT_FEED_PITCH um along them. It fails where a rail passes 3% with
# the feeds at that pitch.
PARENT_DROP_DIR   ?= $(BUILD)/parent_drop
PARENT_FEED_PITCH ?= 100
PARENT_DROP_RUNS  ?= $(foreach grade,$(GRADES),$(grade)_window=$(GRADE_RUN_$(grade))=signoff/$(grade).limits.toml \
                       $(grade)_whole=$(GRADE_RUN_$(grade))_whole_run=signoff/$(grade).limits.toml)

parent-drop: scripts/parent_drop.tcl scripts/parent_grid.tcl
	@mkdir -p $(PARENT_DROP_DIR)
	@DEF=$(BUILD)/final.def RUNS="$(PARENT_DROP_RUNS)" FEED_PITCH=$(PARENT_FEED_PITCH) OUT=$(PARENT_DROP_DIR) \
	  openroad -no_splash -threads $(THREADS) -exit scripts/parent_drop.tcl > $(PARENT_DROP_DIR)/drop.log 2>&1; \
	status=$$?; \
	grep -h '^power \|^grid\|^feeds \|^drop \|^  \|^parent drop\|ERROR\|Error' $(PARENT_DROP_DIR)/drop.log; \
	test $$(grep -c '^drop ' $(PARENT_DROP_DIR)/drop.log) -eq $$(( 2 * $(words $(PARENT_DROP_RUNS)) )) || status=1; \
	grep -q '^parent drop: 0 of ' $(PARENT_DROP_DIR)/drop.log || status=1; \
	exit $$status

# Pins and outline of the abstract against the table taken from the
# abstract of release 1.0
PIN_TABLE ?= tests/cases/pins_rel10.txt

check-pins: $(ABSTRACT_LEF) $(PIN_TABLE) scripts/pin_table.py
	python3 scripts/pin_table.py --lef $(ABSTRACT_LEF) --check $(PIN_TABLE)

# The abstract placed in a parent in each orientation that it allows, with
# a buffer in the notch for every request and return pin, routed to them,
# and the parent's Pad straps joined to every M9 strap clear of the notch.
# PARENT_FAULT=unjoined, notch or short builds a faulty grid, which must fail.
# Each routed parent is then timed (parent-timing).
PARENT_DIR ?= $(BUILD)/parent

check-parent: $(ABSTRACT_LEF) scripts/parent_notch.tcl scripts/parent_grid.tcl
	@mkdir -p $(PARENT_DIR)
	@status=0; \
	for orient in R0 MX MY R180; do \
	  ABSTRACT=$(ABSTRACT_LEF) ORIENT=$$orient WORK=$(PARENT_DIR) \
	    openroad -no_splash -threads $(THREADS) -exit scripts/parent_notch.tcl > $(PARENT_DIR)/$$orient.log 2>&1 \
	    || status=1; \
	  grep -h '^block\|^buffers placed\|^parent \|^grid \|ERROR\|Error' $(PARENT_DIR)/$$orient.log; \
	  grep -q "^parent $$orient: .* 0 unrouted, 0 buffers outside the notch, 0 router violations" \
	    $(PARENT_DIR)/$$orient.log || status=1; \
	  grep -q "^grid $$orient: [1-9][0-9]* M9 straps, 0 unjoined .*, 0 cut arrays on the other net, 0 grid shapes in the notch or within " \
	    $(PARENT_DIR)/$$orient.log || status=1; \
	done; \
	$(MAKE) --no-print-directory parent-timing || status=1; \
	exit $$status

# The routed parents of check-parent extracted and timed with the models,
# setup and hold at SS and FF, each grade with its func parent constraints.
# Each port is timed against its budget at the block's pin, with the edge
# and load that the parent's wires and buffers give it, beside its
# model-only slack from the check-models parent session. The request bits
# that the netlist reads nowhere have no arc and are not timed. A warning of
# a session that names no Liberty file of the kit fails the target, so that
# a model pin or arc that the abstract or the timing tool does not match
# shows.
MODEL_SS        ?= $(VIEWS)/ntd_func_slow.lib
MODEL_FF        ?= $(VIEWS)/ntd_func_fast.lib
PARENT_TIMING   ?= $(BUILD)/parent_timing
PARENT_ORIENTS  ?= R0 MX MY R180
PARENT_GRADES    = $(foreach grade,$(GRADES),$(grade):$(GRADE_PERIOD_$(grade)))
PARENT_FUNC_SDC  = $(foreach grade,$(GRADES),$(grade)=$(VIEWS)/$(grade)_parent_func_$(1).sdc)
PARENT_MODELS    = func_slow=$(MODEL_SS) func_fast=$(MODEL_FF) \
                   shift_slow=$(VIEWS)/ntd_shift_slow.lib shift_fast=$(VIEWS)/ntd_shift_fast.lib
unread_inputs    = python3 -c 'import sys; sys.path.insert(0, "scripts"); import check_views; \
                   print(" ".join(check_views.netlist_ports(sys.argv[1])[1]))'

parent-timing: export LIBS_SS = $(strip $(call corner_libs,SS))
parent-timing: export LIBS_FF = $(strip $(call corner_libs,FF))
parent-timing: $(MODEL_VIEWS) $(MODEL_SS) $(MODEL_FF) $(PARENT_SDC) $(ABSTRACT_LEF) $(VIEWS)/ntd.v \
               scripts/parent_timing.tcl scripts/model_context.tcl scripts/check_views.py
	@mkdir -p $(PARENT_TIMING)
	@status=0; \
	unread=$$($(unread_inputs) $(VIEWS)/ntd.v) || { echo "FAIL parent timing: no port list from $(VIEWS)/ntd.v"; exit 1; }; \
	echo "parent timing: $(words $(PARENT_ORIENTS)) orientations, grades $(PARENT_GRADES), unread inputs $$unread"; \
	for grade in $(GRADES); do \
	  work=$(PARENT_TIMING)/model_$$grade; rm -rf $$work; mkdir -p $$work; \
	  MODELS="$(PARENT_MODELS)" \
	  PARENT_SDC="$(foreach scene,$(MODEL_SCENES),$(scene)=$(VIEWS)/$${grade}_parent_$(scene).sdc)" \
	  LIBS_slow=$(call PARENT_KIT_LIB,SS) LIBS_fast=$(call PARENT_KIT_LIB,FF) LEFS="$(PARENT_KIT_LEFS)" \
	  ABSTRACT=$(ABSTRACT_LEF) WORK=$$work \
	    $(openroad_run) scripts/model_context.tcl > $$work/parent.log 2>&1 \
	    || { tail -5 $$work/parent.log; echo "FAIL parent timing: model-only session of $$grade"; exit 1; }; \
	  grep -h '^scene' $$work/parent.log; \
	  warnings=$$(grep -i 'warning' $$work/parent.log | grep -v -F '$(KIT_LIB)/'); \
	  if [ -n "$$warnings" ]; then \
	    echo "$$warnings" | head -5; echo "FAIL parent timing: warnings in the model-only session of $$grade"; exit 1; \
	  fi; \
	done; \
	for orient in $(PARENT_ORIENTS); do \
	  work=$(PARENT_TIMING)/$$orient; def=$(PARENT_DIR)/parent_$$orient.def; \
	  mkdir -p $$work; rm -f $$work/*.spef $$work/*.tsv; \
	  if [ ! -s $$def ]; then echo "FAIL parent timing $$orient: no $$def (make check-parent)"; status=1; continue; fi; \
	  start=$$(date +%s); \
	  STEP=extract ORIENT=$$orient ABSTRACT=$(ABSTRACT_LEF) DEF=$$def SPEF=$$work/parent.spef WORK=$$work \
	    openroad -no_splash -threads $(THREADS) -exit scripts/parent_timing.tcl > $$work/extract.log 2>&1 \
	    || { grep -h '^FAIL\|^Error\|ERROR\|^Signal' $$work/extract.log; echo "FAIL parent timing $$orient: extraction"; \
	         status=1; continue; }; \
	  grep -h '^parasitics' $$work/extract.log; \
	  for corner in SS:slow:$(MODEL_SS) FF:fast:$(MODEL_FF); do \
	    pvt=$${corner%%:*}; model=$${corner##*:}; view=$${corner#*:}; view=$${view%%:*}; libs=LIBS_$$pvt; \
	    sdc="$(call PARENT_FUNC_SDC,slow)"; [ $$pvt = FF ] && sdc="$(call PARENT_FUNC_SDC,fast)"; \
	    ports=""; for grade in $(GRADES); do ports="$$ports $$grade=$(PARENT_TIMING)/model_$$grade/ports_func_$$view.tsv"; done; \
	    STEP=time ORIENT=$$orient ABSTRACT=$(ABSTRACT_LEF) DEF=$$def SPEF=$$work/parent.spef WORK=$$work \
	      CORNER=$$pvt MODEL=$$model LIBS="$${!libs}" GRADES="$(PARENT_GRADES)" UNREAD="$$unread" \
	      PARENT_SDC="$$sdc" MODEL_PORTS="$$ports" OUT=$$work/timing_$$pvt.tsv \
	      openroad -no_splash -threads $(THREADS) -exit scripts/parent_timing.tcl > $$work/timing_$$pvt.log 2>&1; \
	    exit_status=$$?; \
	    grep -h '^FAIL\|^Error\|ERROR\|^Signal\|^parasitics\|^buffers\|^constraints\|^loop\|^slew\|^slack\|^wire\|^parent timing' \
	      $$work/timing_$$pvt.log; \
	    if [ $$exit_status != 0 ]; then echo "FAIL parent timing $$orient $$pvt: session ended with $$exit_status"; status=1; fi; \
	    warnings=$$(grep -i 'warning' $$work/timing_$$pvt.log | grep -v -F '$(KIT_LIB)/'); \
	    if [ -n "$$warnings" ]; then \
	      echo "$$warnings" | head -5; \
	      echo "FAIL parent timing $$orient $$pvt: $$(echo "$$warnings" | wc -l) warnings beyond the kit's Liberty"; \
	      status=1; \
	    fi; \
	    grep -q "^parent timing $$orient $$pvt: 0 failures" $$work/timing_$$pvt.log \
	      || { echo "FAIL parent timing $$orient $$pvt"; status=1; }; \
	  done; \
	  echo "parent timing $$orient: $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

# GDS, LEF, Liberty, netlists, SPEF and SDC for integration, linked into one
# folder with their sums once every check of them has passed
handoff: check-abstract check-views check-pins check-models
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	ln -f $(BUILD)/final.gds $(HANDOFF)/ntd.gds
	ln -f $(VIEW_FILES) $(VIEWS)/ntd.spef $(HANDOFF)/
	cd $(HANDOFF) && sha256sum ntd* > SHA256SUMS

# Model figures at the request, return and fill ports against the budgets
# and the slack of a sign-off run, for each grade at its period
PORT_TIMINGS = $(addprefix port-timing-,$(GRADES))

.PHONY: $(PORT_TIMINGS)
port-timing: $(PORT_TIMINGS)

$(PORT_TIMINGS): port-timing-%: $(VIEWS)/ntd_func_slow.lib $(VIEWS)/ntd_func_fast.lib scripts/port_timing.py
	@for corner in slow:SS fast:FF; do \
	  echo "$* $${corner#*:} at $(GRADE_PERIOD_$*) ps"; \
	  python3 scripts/port_timing.py --lib $(VIEWS)/ntd_func_$${corner%%:*}.lib --corner $${corner#*:} \
	    --core-period $(GRADE_PERIOD_$*) --report $(GRADE_RUN_$*)/report.json \
	    --signoff $(GRADE_RUN_$*)/timing/func/$${corner#*:}/sta.tsv || exit 1; \
	done

# Power of each grade's sign-off run by kind of cell and by unit, with each
# clock gate's duty and the registers' clocked edges that keep their value
# in the workload run of the RTL at the grade's period. POWER_SPAN=whole
# reads the whole-run power of make power-whole-run instead.
POWER_SPAN    ?= window
POWER_DEF     ?= $(BUILD)/final.def
POWER_DIR     ?= $(BUILD)/power
POWER_OUT     ?= $(BUILD)/reports
POWER_REPORTS  = $(addprefix power-report-,$(GRADES))

.PHONY: power-report $(POWER_REPORTS)
power-report: $(POWER_REPORTS)

$(POWER_REPORTS): power-report-%: scripts/power_report.py scripts/unit_map.py
	python3 scripts/power_report.py --def $(POWER_DEF) --dump $(POWER_DIR)/$*
	tools/simulate.sh $(POWER_DIR)/$*/files.f ntd_tb $(POWER_DIR)/$*/cache +test=workload \
	  +period_ns=$$(awk 'BEGIN { print $(GRADE_PERIOD_$*) / 1000 }') +power_vcd=$(POWER_DIR)/$*/workload.vcd \
	  > $(POWER_DIR)/$*/workload.log 2>&1; \
	grep -q '^BENCH PASS$$' $(POWER_DIR)/$*/workload.log || { tail -n 5 $(POWER_DIR)/$*/workload.log; exit 1; }
	python3 scripts/power_report.py --def $(POWER_DEF) --vcd $(POWER_DIR)/$*/workload.vcd --span $(POWER_SPAN) \
	  $(if $(filter whole,$(POWER_SPAN)),--signoff $(GRADE_RUN_$*)_whole_run --config signoff/$*_whole_run.toml, \
	                                     --signoff $(GRADE_RUN_$*) --config signoff/$*.toml) \
	  --out $(POWER_OUT)/power_report_$*$(if $(filter whole,$(POWER_SPAN)),_whole).txt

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

# ----------------------------------------------------------------------------
# Crosstalk ECO
# ----------------------------------------------------------------------------
# Hold and setup repair of the release layout at the crosstalk bound, at the
# 1.6 GHz grade's period, in a folder of its own. The release database is
# only read, so the flow above rebuilds it unchanged.
SI_ECO        = $(BUILD)/si_eco
si_eco_inputs = $(BUILD)/final.odb eco/crosstalk.tcl scripts/si_extract.tcl $(SETTINGS) $(CONSTRAINTS)

.PHONY: si-eco
si-eco: $(SI_ECO)/final.def $(SI_ECO)/final.gds

$(BUILD)/stamps/si_eco.sum: $(BUILD)/final.odb

$(SI_ECO)/final.def: $(BUILD)/stamps/si_eco.sum
	$(call timed,si_eco,START_DB=$(BUILD)/final.odb ECO_DIR=$(SI_ECO) CORE_PERIOD_PS=$(GRADE_PERIOD_ntd_1g6) \
	  $(call lay_out,eco/crosstalk.tcl,$(BUILD)/logs/si_eco.log))

$(SI_ECO)/eco.odb $(SI_ECO)/final.spef $(SI_ECO)/changed_cells.tsv: $(SI_ECO)/final.def

$(SI_ECO)/final.gds: $(SI_ECO)/final.def scripts/merge_gds.py
	$(call timed,si_eco_gds,$(PYTHON_EXE) scripts/merge_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --cells $(KIT_GDS) --empty 'fakeram.*' --top ntd --out $@ > $(BUILD)/logs/si_eco_gds.log 2>&1)

# ----------------------------------------------------------------------------
# Clock spacing trial
# ----------------------------------------------------------------------------
# The clock nets without a rule of their own get double spacing and are
# routed again on the release layout, with every cell locked, in a folder
# of their own. The release database is only read. make si-timing with
# SI_DEF=$(SI_SPACING)/final.def times the result at the crosstalk bound.
SI_SPACING        = $(BUILD)/si_spacing
si_spacing_inputs = $(BUILD)/final.odb eco/clock_spacing.tcl $(SETTINGS) $(CONSTRAINTS)

.PHONY: si-spacing
si-spacing: $(SI_SPACING)/final.def

$(BUILD)/stamps/si_spacing.sum: $(BUILD)/final.odb

$(SI_SPACING)/final.def: $(BUILD)/stamps/si_spacing.sum
	$(call timed,si_spacing,START_DB=$(BUILD)/final.odb SPACING_DIR=$(SI_SPACING) \
	  $(call lay_out,eco/clock_spacing.tcl,$(BUILD)/logs/si_spacing.log))

$(SI_SPACING)/final.odb $(SI_SPACING)/clock_spacing.rpt: $(SI_SPACING)/final.def
