# =============================================================================
# config.mk  -  Synthesis settings of release 1.2 (functional ECO)
# =============================================================================
#
# Release 1.1's synthesis settings (flow/config.mk) on the changed RTL: only
# the source list differs. ECO_RTL is the folder of the patched sources that
# eco/eco.mk writes (the released RTL with eco/rounding.patch applied).

include $(abspath $(dir $(DESIGN_CONFIG))/../flow/config.mk)

export VERILOG_FILES = $(sort $(wildcard $(ECO_RTL)/*.sv))
