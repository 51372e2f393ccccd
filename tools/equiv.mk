# ============================================================================
# equiv.mk : equivalence of the last layout netlist with the RTL
# ============================================================================
EQUIVALENCE := eqcheck

EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_SECONDS ?= 600
EQUIV_CLOCKS   = clk_core clk_fill
EQUIV_LAYOUTS  = final route cts place scan pdn floorplan
EQUIV_STAGE   ?= $(firstword $(foreach stage,$(EQUIV_LAYOUTS),$(if $(wildcard $(BUILD)/$(stage).odb),$(stage))))

# Slow-corner cells of every threshold, then the macros
equiv_libraries = $(realpath $(call corner_libs,SS))
equiv_sources   = $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(RTL_LIST))

.PHONY: equiv

# Every run starts afresh from the RTL and the newest layout database.
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the physical folder with its inputs in in/.
equiv:
	$(if $(EQUIV_STAGE),,$(error No layout database in $(BUILD)))
	$(if $(equiv_libraries),,$(error No cell libraries under $(PLATFORM_DIR)))
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in $(BUILD)/logs

# Synthesis stages as search hints
	$(call timed,equiv_synth,$(SYNTHESIS) tools/equiv_synth.tcl $(RTL_LIST) $(EQUIV_DIR)/synth \
	  $(THREADS) $(EQUIV_DIR)/in/stages > $(BUILD)/logs/equiv_synth.log 2>&1)

# Reference without the scan outputs, which the RTL ties low
	$(call timed,equiv_ref,$(SYNTHESIS) ref --top ntd $(addprefix --lib ,$(equiv_libraries)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v \
	  $(equiv_sources) > $(BUILD)/logs/equiv_ref.log 2>&1)

# Layout netlist, and a copy without the scan outputs
	@printf 'read_db %s\nwrite_verilog %s\n' $(BUILD)/$(EQUIV_STAGE).odb \
	  $(EQUIV_DIR)/$(EQUIV_STAGE).v > $(EQUIV_DIR)/write_netlist.tcl
	$(call timed,equiv_netlist,$(call lay_out,$(EQUIV_DIR)/write_netlist.tcl,$(BUILD)/logs/equiv_netlist.log))
	tclsh tools/remove_ports.tcl $(EQUIV_DIR)/$(EQUIV_STAGE).v $(EQUIV_DIR)/in/net.v scan_out

# Proof
	@tools/equiv_job.sh ntd "$(EQUIV_CLOCKS)" $(EQUIV_SECONDS) $(THREADS) $(equiv_libraries) \
	  > $(EQUIV_DIR)/job.yaml
	$(call timed,equiv,(cd -P $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml) \
	  > $(BUILD)/logs/equiv.log 2>&1)
	@echo "$(EQUIV_STAGE): $$(grep -o 'Verdict: .*' $(BUILD)/logs/equiv.log)"
