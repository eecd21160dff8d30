include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# The tree reads each bank's insertion delay from its timing view and balances its clock pin against the spine's
# registers. The report hook prints the arrival at the masters listed here against the registers' mean.
export SRAM_MASTERS = tl1_bank
export SRAM_CLOCK_PIN = clk
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(TOP_ROOT)/flow/common/cts_repair.tcl

# Port budgets follow the tree, so timing is repaired in the hook once the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export DESIGN_SDC := $(SDC_FILE)

# Hold at the bank pins is read from the bank's fast view, which flat timing makes a few ps worse.
export HOLD_SLACK_MARGIN = 15

# GDS
# The bank's own GDS is merged in. The sensor is a black box with no layout of its own, and the SRAM cells inside
# the bank are empty in the bank's GDS as well.
BANK_GDS ?= $(TOP_ROOT)/build/tl1_bank/final/tl1_bank.gds
export ADDITIONAL_GDS = $(BANK_GDS)
export GDS_ALLOW_EMPTY = tl1_sensor|fakeram.*
