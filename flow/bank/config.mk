BANK_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(BANK_FLOW)/../..)

export DESIGN_NAME = tl1_bank
export DESIGN_NICKNAME = tl1_bank
export PLATFORM = asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/tl1_bank/synth/tl1_bank.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/tl1_bank.sdc
export SIGNOFF_MODE ?= func
# scan_en is timed as a port, so that shift paths get hold repair as well
export SCAN_EN_FREE = 1

# LIBRARIES
# LVT comes first so that it gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export BANK_MACROS = fakeram_256x128 fakeram7_64x28 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform resets this list after the design's settings are read, hence the override.
# DFFHQx4 has no scan twin, and the scan flops stay free for sizing once they are swapped in.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ*

# FLOORPLAN
# 51 x 1.728 um wide and 597 x 0.192 um tall, so that sites and the M4 to M6 tracks line up in the mirrored copies.
# The core stands one row and 8 sites inside, so that no rail ends on the edge as a supply pin.
export DIE_AREA = 0 0 88.128 114.624
export CORE_AREA = 0.432 0.27 87.696 114.354
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(BANK_FLOW)/pdn.tcl
export POST_PDN_TCL = $(BANK_FLOW)/pins.tcl

# SPARE CELLS
# Clusters for metal-only fixes, placed and fixed before global placement so that every register and pin is
# within 20 um of one
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/spares.tcl
export SPARE_BOUND = 20
export SPARE_CLOCK_PORT = clk

# PLACEMENT
# Cells take a quarter of the rows before repair. Densities of 0.45 to 0.70 placed the bank within 50 ps of each
# other, and 0.55 came out best.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
