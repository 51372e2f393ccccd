# ============================================================================
# config.mk : make settings of the layout flow
# ============================================================================
THREADS      ?= 8
BUILD        ?= build/ntd
RTL_LIST     ?= rtl/ntd.f
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
