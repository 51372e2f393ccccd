# ============================================================================
# flow.mk : tool commands of synthesis and layout
# ============================================================================
# Included by the Makefile, which names no tool itself.

SYNTHESIS := gatesyn
LAYOUT    := laypnr

# $(call synthesize,FILE_LIST,OUT_DIR,LOG)
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(THREADS) > $(3) 2>&1

# $(call lay_out,SCRIPT,LOG)
lay_out = $(LAYOUT) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1
