include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# The SRAM clock pins stay on the clock net as sinks of the register tree, and the hook after the tree reports
# their arrival against the registers' mean.
export SRAM_MASTERS = $(BANK_MACROS)
export SRAM_CLOCK_PIN = clk
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/cts_repair.tcl

# Port budgets follow the tree, so timing is repaired in the hook once the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export DESIGN_SDC := $(SDC_FILE)

# Every SRAM input needs 50 ps of hold at both corners. The margin covers the gap between the flow's estimates
# and the extracted timing of sign-off.
export HOLD_SLACK_MARGIN = 10

# ROUTING
# The tag and victim SRAMs get denser supply straps before the wires go in.
export PRE_GLOBAL_ROUTE_TCL = $(BANK_FLOW)/sram_straps.tcl
