# ============================================================================
# config.mk : make settings of the layout flow
# ============================================================================
THREADS      ?= 8
BUILD        ?= build/ntd
RTL_LIST     ?= rtl/ntd.f
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Core period in ps that the layout is closed at, that of the 1.6 GHz
# grade. Both SDC files read it. Sign-off sets each grade's own period, and
# the targets for the 1.47 GHz views give theirs on the command.
CORE_PERIOD_PS ?= 625
export CORE_PERIOD_PS
