# ============================================================================
# checks.mk : the project's own checks of layout, scan and reset
# ============================================================================
.PHONY: checks check-flow check-floorplan check-vt check-repair check-clock-slew check-spares scan-sim \
        xcheck check-grade worst-paths failing-endpoints clock-paths gate-lead vt-by-kind mutant-proof unit-map \
        report-scan-enable power-window check-window power-whole-run bank-reset-case check-si si-refine si-timing si-judge si-pair-sim \
        check-glitch si-causes check-trunk-rule check-noise-data check-held noise-holding

# ----------------------------------------------------------------------------
# Layout under check and kit views
# ----------------------------------------------------------------------------
# The placed layout until the routed one exists. An extracted SPEF, where
# given, replaces wires estimated from placement.
CHECK_DEF  ?= $(BUILD)/place.def
CHECK_SPEF ?=
CHECK_DIR  ?= $(BUILD)/checks

KIT_LEF     = $(PLATFORM_DIR)/lef
KIT_LIB     = $(PLATFORM_DIR)/lib/NLDM
KIT_MACROS  = fakeram7_256x32 fakeram_256x64 fakeram_256x128

CHECK_LEFS  = $(KIT_LEF)/asap7_tech_1x_201209.lef \
              $(foreach flavour,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
              $(foreach macro,$(KIT_MACROS),$(KIT_LEF)/$(macro).lef)

# $(call corner_libs,SS): every threshold's cells at one corner, then the
# macros, whose only view is typical
corner_libs = $(foreach vt,RVT LVT SLVT, \
                $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
              $(foreach macro,$(KIT_MACROS),$(KIT_LIB)/$(macro).lib)

# Spare cells are told apart by the name prefix of the flow's settings.
SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix *//p' flow/settings.tcl)

check_env   = DEF=$(CHECK_DEF) LEFS="$(CHECK_LEFS)" SPARE_PREFIX=$(SPARE_PREFIX)
openroad_run = openroad -no_splash -threads 1 -exit

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
SLVT_MAX    = 0.32
REPAIR_MAX  = 0.05

# The weight sequencer's arm registers drive the lanes' bcast_* ports, and
# their names do not say so.
BROADCAST_REGISTERS = u_weight_seq.g_arm*

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
checks: check-flow check-floorplan check-vt check-repair check-clock-slew check-spares scan-sim xcheck \
        check-grade check-window check-si check-glitch check-noise-data check-held check-trunk-rule

# Router violations, slack at both corners and connectivity of the routed
# layout, as the flow's own reports give them, against signoff/pending
check-flow:
	python3 scripts/check_flow_reports.py --reports $(BUILD)/reports --pending signoff/pending

check-floorplan:
	DEF=$(CHECK_DEF) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) $(if $(CHECK_SPEF),SPEF=$(CHECK_SPEF)) \
	  $(openroad_run) scripts/check_floorplan.tcl

check-vt:
	$(check_env) SLVT_MAX=$(SLVT_MAX) $(openroad_run) scripts/check_vt_share.tcl

check-repair:
	$(check_env) REFERENCE=$(BUILD)/synth.v REPAIR_MAX=$(REPAIR_MAX) \
	  BROADCAST_REGISTERS="$(BROADCAST_REGISTERS)" $(openroad_run) scripts/check_repair_buffers.tcl

check-clock-slew: export LIBS_slow    = $(strip $(call corner_libs,SS))
check-clock-slew: export LIBS_fast    = $(strip $(call corner_libs,FF))
check-clock-slew: export LIBS_typical = $(strip $(call corner_libs,TT))
check-clock-slew:
	$(check_env) MODES="func=constraints/ntd_func.sdc shift=constraints/ntd_shift.sdc" \
	  CORNERS="slow fast typical" RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl $(if $(CHECK_SPEF),SPEF=$(CHECK_SPEF)) \
	  $(openroad_run) scripts/check_clock_slew.tcl

# Spare inventory by kind and region, ties, open outputs and reach. It
# reads the final layout unless CHECK_DEF is given on the command line.
SPARE_DEF = $(if $(filter command line,$(origin CHECK_DEF)),$(CHECK_DEF),$(BUILD)/final.def)

check-spares:
	DEF=$(SPARE_DEF) PLATFORM_DIR=$(PLATFORM_DIR) $(openroad_run) scripts/check_spares.tcl

scan-sim:
	$(check_env) PLATFORM_DIR=$(PLATFORM_DIR) scripts/scan_shift_sim.sh $(CHECK_DIR)/scan_sim

xcheck:
	scripts/xcheck_sim.sh $(CHECK_DIR)/xcheck

# The 1.6 GHz grade's design file against the main one and its limits
check-grade:
	python3 scripts/check_grade_design.py --base design.json --grade design_1g6.json \
	  --limits signoff/ntd_1g6.limits.toml

# Power window of each grade's configuration against the workload run
# Share of each trunk net's wiring on the rule's layers that the router drew
# under the rule, on the routed layout
TRUNK_LAYERS := $(shell sed -n 's/^set trunk_rule_layers *{\(.*\)}/\1/p' flow/settings.tcl)

check-trunk-rule:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/check_trunk_rule.py --def $(CHECK_DEF) --layers $(TRUNK_LAYERS) --min-share 0.9 \
	  --report $(CHECK_DIR)/trunk_rule.rpt

GRADE_CONFIGS = signoff/ntd.toml signoff/ntd_1g6.toml

power-window:
	python3 scripts/power_window.py $(GRADE_CONFIGS) --work $(CHECK_DIR)/power_window

check-window:
	python3 scripts/power_window.py $(GRADE_CONFIGS) --work $(CHECK_DIR)/power_window --check

# ----------------------------------------------------------------------------
# Crosstalk
# ----------------------------------------------------------------------------
# The layout under check is extracted twice, as sign-off extracts it and
# with every coupling capacitor kept, and each grade is timed in one
# session a corner, four side by side, at factor 1, at the bound with the
# faster neighbours' shifts and refined by switching windows. The sign-off
# runs of the grades give the reference registers and the slack that
# factor 1 must repeat. SI_LATE and SI_EARLY set the bound's factors.
SI_DIR      ?= $(CHECK_DIR)/si
SI_DEF      ?= $(CHECK_DEF)
SI_SIGNOFF  ?= build/signoff
SI_GRADES   ?= ntd:680 ntd_1g6:625
SI_LATE     ?= 2
SI_EARLY    ?= 0

# What the sessions read, which only a test of the check sets apart from
# what the check expects
SI_READ_LATE  ?= $(SI_LATE)
SI_READ_EARLY ?= $(SI_EARLY)
SI_MODES      ?= func shift
SI_SCALE_NET  ?=
SI_PENDING    ?= signoff/pending

# A file of nets held at factor 1 on both sides, for the most that a
# refinement of those nets can give; the check's bars stay as they are
SI_KEEP       ?=

# Passes of the faster neighbours' shifts, the modes whose windows are read
# (MODE:wide for one wide window a net from the worst arrivals), and two
# tests of the check that si-judge alone can take: a net whose latest
# transition is cut in the windows file (NET:PS), and a neighbour made
# faster than its victim (VICTIM:NEIGHBOUR:PS)
SI_PASSES       ?= 6
SI_WINDOW_MODES ?= func shift:wide
SI_CUT_WINDOW   ?=
SI_FAST_PAIR    ?=

si_part     = $(word $(1),$(subst /, ,$(2)))
si_period   = $(lastword $(subst :, ,$(filter $(1):%,$(SI_GRADES))))
SI_SESSIONS = $(foreach grade,$(SI_GRADES),$(foreach corner,SS FF,$(SI_DIR)/$(firstword $(subst :, ,$(grade)))/$(corner)/slack.tsv))
SI_REFINES  = $(foreach session,$(SI_SESSIONS),$(foreach mode,$(SI_MODES),$(patsubst %/slack.tsv,%_refine,$(session))/$(mode)/shifts_rf.tsv))

# Sessions side by side: the refining ones take a thread, the timing ones two
SI_REFINE_JOBS ?= 8
SI_JOBS        ?= 4

$(SI_DIR)/coupled.spef: $(SI_DEF) scripts/si_extract.tcl
	@mkdir -p $(@D)
	DEF=$(SI_DEF) SPEF=$@ $(openroad_run) scripts/si_extract.tcl > $(SI_DIR)/extract_coupled.log 2>&1 || \
	  { tail -5 $(SI_DIR)/extract_coupled.log; exit 1; }

$(SI_DIR)/coupled_late.spef: $(SI_DIR)/coupled.spef scripts/si_scale_spef.py FORCE
	python3 scripts/si_scale_spef.py $< $@ --factor $(SI_READ_LATE) $(if $(SI_SCALE_NET),--net '$(SI_SCALE_NET)') \
	  $(if $(SI_KEEP),--keep $(SI_KEEP))

$(SI_DIR)/coupled_early.spef: $(SI_DIR)/coupled.spef scripts/si_scale_spef.py FORCE
	python3 scripts/si_scale_spef.py $< $@ --factor $(SI_READ_EARLY) --keep $(SI_KEEP)

$(SI_DIR)/signoff_rc.spef: $(SI_DEF) scripts/extract_spef.tcl
	@mkdir -p $(@D)
	DEF=$(SI_DEF) SPEF=$@ $(openroad_run) scripts/extract_spef.tcl > $(SI_DIR)/extract_signoff_rc.log 2>&1 || \
	  { tail -5 $(SI_DIR)/extract_signoff_rc.log; exit 1; }

# Faster neighbours and windows, one session a grade, corner and mode
$(SI_DIR)/%/shifts_rf.tsv: $(SI_DIR)/coupled.spef $(SI_DIR)/coupled_late.spef $(SI_DIR)/held.tsv scripts/si_refine.tcl \
                           scripts/si_windows.tcl scripts/si_windows.py scripts/reference_pins.tcl $(CONSTRAINTS) FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	DEF=$(SI_DEF) SPEF=$(SI_DIR)/coupled.spef SPEF_LATE=$(SI_DIR)/coupled_late.spef \
	  CORNER=$(subst _refine,,$(call si_part,2,$*)) CORE_PERIOD_PS=$(call si_period,$(call si_part,1,$*)) \
	  GRADE=$(call si_part,1,$*) MODE=$(call si_part,3,$*) SIGNOFF_DIR=$(SI_SIGNOFF)/$(call si_part,1,$*) OUT=$(@D) \
	  SI_EARLY=$(SI_READ_EARLY) SI_PASSES=$(SI_PASSES) SI_WINDOW_MODES="$(SI_WINDOW_MODES)" SI_HELD=$(SI_DIR)/held.tsv \
	  openroad -no_splash -threads 1 -exit scripts/si_refine.tcl > $(@D).log 2>&1 || { tail -5 $(@D).log; exit 1; }

si-refine: $(SI_REFINES)

$(SI_DIR)/%/slack.tsv: $(SI_DIR)/coupled.spef $(SI_DIR)/coupled_late.spef $(if $(SI_KEEP),$(SI_DIR)/coupled_early.spef) \
                       $(SI_DIR)/signoff_rc.spef \
                       scripts/si_timing.tcl scripts/si_windows.tcl scripts/reference_pins.tcl \
                       $(CONSTRAINTS) FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	DEF=$(SI_DEF) SPEF=$(SI_DIR)/coupled.spef SPEF_LATE=$(SI_DIR)/coupled_late.spef \
	  $(if $(SI_KEEP),SPEF_EARLY=$(SI_DIR)/coupled_early.spef) \
	  SIGNOFF_SPEF=$(SI_DIR)/signoff_rc.spef CORNER=$(call si_part,2,$*) \
	  CORE_PERIOD_PS=$(call si_period,$(call si_part,1,$*)) \
	  SIGNOFF_DIR=$(SI_SIGNOFF)/$(call si_part,1,$*) OUT=$(@D) SI_EARLY=$(SI_READ_EARLY) \
	  SI_MODES="$(SI_MODES)" REFINED_DIR=$(@D)_refine \
	  openroad -no_splash -threads 2 -exit scripts/si_timing.tcl > $(@D).log 2>&1 || { tail -5 $(@D).log; exit 1; }

si-timing: $(SI_SESSIONS)

# The windows of every grade, mode and corner go into one file for other
# checks to read.
si_windows = $(foreach refine,$(SI_REFINES),$(dir $(refine))windows.tsv)

check-si:
	@$(MAKE) --no-print-directory -j $(SI_REFINE_JOBS) si-refine
	@$(MAKE) --no-print-directory -j $(SI_JOBS) si-timing
	@$(MAKE) --no-print-directory si-judge

# The judgement alone, on the sessions' last tables
si-judge:
	printf 'grade\tmode\tcorner\tnet\tclock\tstart_ps\tend_ps\n' > $(SI_DIR)/windows.tsv
	cat $(si_windows) >> $(SI_DIR)/windows.tsv
	$(if $(SI_CUT_WINDOW),python3 scripts/si_windows.py cut $(SI_DIR)/windows.tsv $(SI_CUT_WINDOW))
	python3 scripts/check_si.py --spef $(SI_DIR)/coupled.spef --def $(SI_DEF) --pending $(SI_PENDING) \
	  --late $(SI_LATE) --early $(SI_EARLY) --report $(SI_DIR)/check_si.rpt --shifts $(SI_DIR)/port_shifts.tsv \
	  --windows $(SI_DIR)/windows.tsv --held $(SI_DIR)/held.tsv $(if $(SI_FAST_PAIR),--fast-pair $(SI_FAST_PAIR)) \
	  $(foreach grade,$(SI_GRADES),--grade $(firstword $(subst :, ,$(grade)))=$(SI_DIR)/$(firstword $(subst :, ,$(grade)))=$(SI_SIGNOFF)/$(firstword $(subst :, ,$(grade)))/report.json)

# The faster-neighbour shift model against simulation (plan, section
# 10.4.2): a kit driver, a wire and a neighbour at SS and FF, with shares of
# 0.1 to 0.4 and, swept over the victim's tail, 0.4 to 0.7, then the
# SI_PAIR_COUNT victims with the largest late shifts of a layout's crosstalk
# check, each as extracted. SI_PAIR_LAYOUT holds that check's outputs and
# SI_PAIR_DEF the layout. Tests of the check: SI_PAIR_TEST=1 takes the ramp
# out of the model, and SI_PAIR_CUT=NET=PS lowers one victim's late figure.
SI_PAIR_TEST   ?=
SI_PAIR_CUT    ?=
SI_PAIR_JOBS   ?= 3
SI_PAIR_COUNT  ?= 20
SI_PAIR_LAYOUT ?= $(SI_DIR)
SI_PAIR_DEF    ?= $(SI_DEF)
SI_PAIR_GRADE  ?= ntd

si-pair-sim:
	@mkdir -p $(SI_DIR)/pair_sim $(SI_DIR)/victim_sim
	@status=0; \
	python3 scripts/si_pair_sim.py --work $(SI_DIR)/pair_sim --out $(SI_DIR)/pair_sim.tsv \
	  --tail-out $(SI_DIR)/pair_tail.tsv --jobs $(SI_PAIR_JOBS) $(if $(SI_PAIR_TEST),--tail-only) || status=1; \
	python3 scripts/si_victim_sim.py --si $(SI_PAIR_LAYOUT) --layout $(SI_PAIR_DEF) --grade $(SI_PAIR_GRADE) \
	  --count $(SI_PAIR_COUNT) --work $(SI_DIR)/victim_sim --out $(SI_DIR)/victim_sim.tsv --jobs $(SI_PAIR_JOBS) \
	  $(if $(SI_PAIR_CUT),--cut $(SI_PAIR_CUT)) || status=1; \
	exit $$status

# Coupled-noise check of the clock, reset and scan-enable nets on the same
# extraction: victims and aggressor slews at FF, receiver margins, immunity
# curves and driver holding from SPICE of the kit's cells at SS and FF, an
# RC simulation of every net, then the refined figure against the immunity.
# Kit results are kept in GLITCH_KIT across clean runs of GLITCH_DIR.
# GLITCH_JOBS sets the parallel simulator runs. Tests of the check:
# SI_GLITCH_SCALE=NET=FACTOR scales one net's coupling, SI_GLITCH_STALL=NET
# makes one net's simulation fail to converge, SI_GLITCH_DROP_IMMUNITY=CELL/PIN
# takes one receiver's immunity table away, SI_GLITCH_FAST_EDGE=NET drives
# one net's aggressors at their capacitors twice as fast as at their
# drivers, and SI_GLITCH_DROP_TRANSFER=CELL/PIN takes the noise that one
# receiver passes on away.
GLITCH_DIR  = $(SI_DIR)/glitch
GLITCH_KIT  = $(SI_DIR)/noise_kit
GLITCH_JOBS ?= 8
PDK_ROOT   ?= /opt/pdk
export PDK_ROOT
glitch_libs = $(foreach vt,RVT LVT SLVT, \
                $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
glitch_macro_libs = $(foreach macro,$(KIT_MACROS),$(KIT_LIB)/$(macro).lib)

SI_GLITCH_SCALE         ?=
SI_GLITCH_STALL         ?=
SI_GLITCH_DROP_IMMUNITY ?=
SI_GLITCH_FAST_EDGE     ?=
SI_GLITCH_DROP_TRANSFER ?=

$(GLITCH_DIR)/nets.tsv: $(SI_DIR)/coupled.spef scripts/si_nets.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	CORE_PERIOD_PS=680 DEF=$(SI_DEF) SPEF=$(SI_DIR)/coupled.spef OUT=$@ \
	  $(openroad_run) scripts/si_nets.tcl > $(GLITCH_DIR)/nets.log 2>&1 || { tail -5 $(GLITCH_DIR)/nets.log; exit 1; }

$(GLITCH_DIR)/limits.tsv: $(GLITCH_DIR)/nets.tsv scripts/noise_limit.py
	python3 scripts/noise_limit.py --nets $< --work $(GLITCH_DIR)/spice --cache $(GLITCH_KIT) --out $@ \
	  --transfer $(GLITCH_DIR)/transfer.tsv --jobs $(GLITCH_JOBS) > $(GLITCH_DIR)/limits.log 2>&1 || \
	  { tail -8 $(GLITCH_DIR)/limits.log; exit 1; }

# A test of the check simulates the net that it names into a file of its
# own, with the layout's simulation for every other net, which stands.
glitch_test       = $(strip $(SI_GLITCH_SCALE)$(SI_GLITCH_STALL)$(SI_GLITCH_FAST_EDGE))
GLITCH_SIMULATION = $(GLITCH_DIR)/simulation$(if $(glitch_test),_test).tsv

# $(call glitch_simulate,test) for a test of the check, empty for the layout
glitch_simulate = $(if $(1),SI_GLITCH_SCALE='$(SI_GLITCH_SCALE)' SI_GLITCH_STALL='$(SI_GLITCH_STALL)' \
	  SI_GLITCH_FAST_EDGE='$(SI_GLITCH_FAST_EDGE)') \
	  python3 scripts/glitch_sim.py --nets $(GLITCH_DIR)/nets.tsv --spef $(SI_DIR)/coupled.spef \
	  --limits $(GLITCH_DIR)/limits.tsv --liberty $(call glitch_libs,SS) $(call glitch_libs,FF) $(glitch_macro_libs) \
	  --work $(GLITCH_DIR)/sim$(if $(1),_test) --out $@.part --jobs $(GLITCH_JOBS) \
	  $(if $(1),--reuse $(GLITCH_DIR)/simulation.tsv) \
	  > $(basename $@).log 2>&1 || { tail -8 $(basename $@).log; exit 1; }; \
	  mv $@.part $@; tail -1 $(basename $@).log

$(GLITCH_DIR)/simulation.tsv: $(GLITCH_DIR)/nets.tsv $(GLITCH_DIR)/limits.tsv $(SI_DIR)/coupled.spef \
                              scripts/glitch_sim.py scripts/si_glitch.py scripts/noise_limit.py
	@rm -f $@
	$(call glitch_simulate,)

$(GLITCH_DIR)/simulation_test.tsv: $(GLITCH_DIR)/simulation.tsv FORCE
	@rm -f $@
	$(call glitch_simulate,test)

check-glitch: $(GLITCH_DIR)/nets.tsv $(GLITCH_DIR)/limits.tsv $(GLITCH_SIMULATION) scripts/si_glitch.py
	SI_GLITCH_SCALE='$(SI_GLITCH_SCALE)' SI_GLITCH_DROP_IMMUNITY='$(SI_GLITCH_DROP_IMMUNITY)' \
	  SI_GLITCH_DROP_TRANSFER='$(SI_GLITCH_DROP_TRANSFER)' \
	  python3 scripts/si_glitch.py --nets $(GLITCH_DIR)/nets.tsv --spef $(SI_DIR)/coupled.spef \
	  --limits $(GLITCH_DIR)/limits.tsv --transfer $(GLITCH_DIR)/transfer.tsv --simulation $(GLITCH_SIMULATION) \
	  --liberty-slow $(call glitch_libs,SS) $(glitch_macro_libs) \
	  --liberty-other $(call glitch_libs,FF) $(call glitch_libs,TT) --pending $(SI_PENDING) \
	  --no-view $(foreach macro,$(KIT_MACROS),$(macro)/clk) \
	  --report $(GLITCH_DIR)/glitch.rpt --summary $(GLITCH_DIR)/glitch.tsv

# ----------------------------------------------------------------------------
# Held noise of every net
# ----------------------------------------------------------------------------
# Every net's extracted network with its driver's holding chord, every
# neighbour that switches in either mode a ramp of its fastest edge at each
# coupling capacitor, solved exactly (plan, section 10.5.7). The crosstalk
# shifts read it (section 10.4.2), and the noise check judges the data nets
# on it. Chords come from a table generated from the kit, committed with its
# key; drivers that it lacks are held by their Liberty estimates.
HOLDING_TABLE ?= characterization/holding_chords.tsv
HELD_JOBS     ?= $(GLITCH_JOBS)
HELD_SCALE    ?= 1

$(SI_DIR)/held.tsv: $(SI_DIR)/coupled.spef $(GLITCH_DIR)/nets.tsv $(HOLDING_TABLE) scripts/rc_noise.py scripts/noise_limit.py
	python3 scripts/rc_noise.py held --spef $(SI_DIR)/coupled.spef --nets $(GLITCH_DIR)/nets.tsv --holding $(HOLDING_TABLE) \
	  --liberty-slow $(call glitch_libs,SS) $(glitch_macro_libs) --estimate-prefix '' --out $@ --jobs $(HELD_JOBS) \
	  > $(SI_DIR)/held.log 2>&1 || { tail -5 $(SI_DIR)/held.log; exit 1; }
	tail -1 $(SI_DIR)/held.log

# The data nets of the noise check
check-noise-data: $(SI_DIR)/held.tsv $(GLITCH_DIR)/nets.tsv $(GLITCH_DIR)/limits.tsv
	python3 scripts/rc_noise.py judge --held $< --nets $(GLITCH_DIR)/nets.tsv --limits $(GLITCH_DIR)/limits.tsv \
	  --pending $(SI_PENDING) --report $(GLITCH_DIR)/data.rpt

# The exact solution against the simulator on the same networks;
# HELD_SCALE scales the solved peaks to see the check fail
check-held: $(SI_DIR)/held.tsv $(GLITCH_DIR)/nets.tsv
	@mkdir -p $(SI_DIR)/held_check
	python3 scripts/rc_noise.py check --spef $(SI_DIR)/coupled.spef --nets $(GLITCH_DIR)/nets.tsv --held $(SI_DIR)/held.tsv \
	  --work $(SI_DIR)/held_check --scale $(HELD_SCALE)

# The chord table from the kit, by hand, to be committed
noise-holding: $(SI_DIR)/coupled.spef
	python3 scripts/rc_noise.py holding --spef $< --work $(SI_DIR)/holding --cache $(GLITCH_KIT) \
	  --estimate-prefix fakeram --out $(HOLDING_TABLE) --jobs $(GLITCH_JOBS)

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
# Power of the whole workload run at each grade, beside the sustained window
# that sign-off judges, each in a folder of its own
power-whole-run:
	signoff run signoff/ntd_whole_run.toml --only power -j $(THREADS) --out $(SIGNOFF_RUN)_whole_run
	signoff run signoff/ntd_1g6_whole_run.toml --only power -j $(THREADS) --out $(SIGNOFF_RUN_1G6)_whole_run

# Endpoints that fail a check-si run at the bound, by cause, with the
# slowed stages beside their factor-1 figures. One session a grade and
# corner times the failing endpoints' paths in both scenes again.
CAUSES_DIR ?= $(SI_DIR)/causes
CAUSES_SESSIONS = $(foreach grade,$(SI_GRADES),$(foreach corner,SS FF,$(CAUSES_DIR)/$(firstword $(subst :, ,$(grade)))/$(corner)/stages.tsv))

$(CAUSES_DIR)/%/stages.tsv: $(SI_DIR)/%/endpoints.tsv scripts/si_stages.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	DEF=$(SI_DEF) SPEF=$(SI_DIR)/coupled.spef SPEF_LATE=$(SI_DIR)/coupled_late.spef ENDPOINTS=$< \
	  CORNER=$(call si_part,2,$*) \
	  CORE_PERIOD_PS=$(lastword $(subst :, ,$(filter $(call si_part,1,$*):%,$(SI_GRADES)))) \
	  SIGNOFF_DIR=$(SI_SIGNOFF)/$(call si_part,1,$*) OUT=$(@D) SI_EARLY=$(SI_EARLY) SI_MODES="$(SI_MODES)" \
	  $(openroad_run) scripts/si_stages.tcl > $(@D).log 2>&1 || { tail -5 $(@D).log; exit 1; }

si-causes:
	@$(MAKE) --no-print-directory -j 2 $(CAUSES_SESSIONS)
	python3 scripts/si_causes.py --si-dir $(SI_DIR) --causes-dir $(CAUSES_DIR) --def $(SI_DEF) \
	  --grades $(SI_GRADES) --report $(CAUSES_DIR)/causes.rpt --table $(CAUSES_DIR)/causes.tsv

# Worst paths of the final layout by group, setup at SS and hold at FF, in
# one session a corner on the extracted SPEF
WORST_DEF  ?= $(BUILD)/final.def
WORST_SPEF ?= $(BUILD)/views/ntd.spef
WORST_SDC  ?= constraints/ntd_func.sdc

# Sign-off folder whose reference registers the port budgets take, by corner
WORST_SIGNOFF ?=

worst_paths = DEF=$(WORST_DEF) LEFS="$(CHECK_LEFS)" SPEF=$(WORST_SPEF) SDC=$(WORST_SDC) \
              $(if $(WORST_SIGNOFF),REFERENCE_SDC=$(WORST_SIGNOFF)/timing/func/$(1)/effective.sdc) \
              CORNER=$(1) LIBS="$(strip $(call corner_libs,$(1)))" REPORT=$(CHECK_DIR)/worst_paths_$(1).rpt \
              $(openroad_run) scripts/report_worst_paths.tcl

worst-paths:
	@mkdir -p $(CHECK_DIR)
	@echo "worst paths at SS and FF of $(WORST_DEF)"
	@$(call worst_paths,SS)
	@$(call worst_paths,FF)

# Every setup miss at SS by endpoint group, the shared and divergent clock
# latency of the 20 worst paths, and the clock lead of the clock gates, on
# the same layout and SPEF at CORE_PERIOD_PS. MEAN_PS is the mean clk_core
# arrival at SS that a sign-off run of the layout gives.
timing_env = DEF=$(WORST_DEF) LEFS="$(CHECK_LEFS)" LIBS="$(strip $(call corner_libs,SS))" SPEF=$(WORST_SPEF) \
             SDC=$(WORST_SDC)

failing-endpoints:
	@mkdir -p $(CHECK_DIR)
	$(timing_env) REPORT=$(CHECK_DIR)/failing_endpoints_$(CORE_PERIOD_PS).rpt \
	  TABLE=$(CHECK_DIR)/failing_endpoints_$(CORE_PERIOD_PS).tsv $(openroad_run) scripts/failing_endpoints.tcl

clock-paths:
	@mkdir -p $(CHECK_DIR)
	$(timing_env) COUNT=20 REPORT=$(CHECK_DIR)/clock_paths_$(CORE_PERIOD_PS).rpt \
	  $(openroad_run) scripts/clock_paths.tcl

MEAN_PS ?=

gate-lead:
	@mkdir -p $(CHECK_DIR)
	$(timing_env) MEAN_PS=$(MEAN_PS) REPORT=$(CHECK_DIR)/gate_lead_$(CORE_PERIOD_PS).rpt \
	  $(openroad_run) scripts/gate_lead.tcl

# Threshold mix of the final layout by kind of cell, spare cells apart
vt-by-kind:
	python3 scripts/vt_by_kind.py --def $(WORST_DEF) --spare-prefix $(SPARE_PREFIX)

# Equivalence of one activation, lane or fetch mutant with the RTL, on its
# module
MUTANT ?= select_low

mutant-proof:
	tools/mutant_proof.sh $(MUTANT) $(CHECK_DIR)/mutant_proof/$(MUTANT)

# The codebook write that a core reset cuts, in the RTL and in the mutant
# that keeps the bank enable on in reset
bank-reset-case:
	scripts/bank_reset_case.sh $(CHECK_DIR)/bank_reset_case

# ----------------------------------------------------------------------------
# Placement of the units
# ----------------------------------------------------------------------------
# Picture for the plan and a table of each unit's box and centre, from the
# final layout unless UNIT_DEF names another
UNIT_DEF   ?= $(BUILD)/final.def
UNIT_TABLE ?= $(BUILD)/reports/units.rst

unit-map:
	python3 scripts/unit_map.py --def $(UNIT_DEF) --lef $(CHECK_LEFS) --png doc/units.png \
	  --table $(UNIT_TABLE) --width $(PICTURE_WIDTH)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Delay, slew and slack of the scan-enable tree in the shift mode at SS and
# FF. It fails only where the tree, its loads or a corner's figures are
# missing, since sign-off judges the slack.
report-scan-enable: export LIBS_SS = $(strip $(call corner_libs,SS))
report-scan-enable: export LIBS_FF = $(strip $(call corner_libs,FF))
report-scan-enable:
	@mkdir -p $(CHECK_DIR)
	$(check_env) SDC=constraints/ntd_shift.sdc CORNERS="SS FF" REPORT=$(CHECK_DIR)/scan_enable.rpt \
	  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl $(if $(CHECK_SPEF),SPEF=$(CHECK_SPEF)) \
	  $(openroad_run) scripts/report_scan_enable.tcl
