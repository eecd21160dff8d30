export DESIGN_NAME     = tl1_top
export DESIGN_NICKNAME = tl1_top
export PLATFORM        = asap7

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT     := $(abspath $(TOP_FLOW_DIR)/../..)

# INPUTS
TOP_NETLIST ?= $(TOP_ROOT)/build/tl1_top/synth/tl1_top.v
TOP_SDC     ?= $(TOP_ROOT)/constraints/tl1_top.sdc
BANK_VIEWS  ?= $(TOP_ROOT)/build/tl1_bank/views
SENSOR_VIEWS ?= $(TOP_ROOT)/views

export VERILOG_FILES       = $(TOP_NETLIST)
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE            = $(TOP_SDC)
export SIGNOFF_MODE       ?= func
# scan_en is timed as a port, so that shift paths get hold repair as well
export SCAN_EN_FREE        = 1

export ADDITIONAL_LEFS = $(BANK_VIEWS)/tl1_bank.lef $(SENSOR_VIEWS)/tl1_sensor.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/tl1_bank_ss.lib $(SENSOR_VIEWS)/tl1_sensor_ss.lib

# CORNERS
export CORNER         = WC
export ASAP7_USE_VT  ?= LVT RVT SLVT
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/tl1_bank_ss.lib $(SENSOR_VIEWS)/tl1_sensor_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/tl1_bank_ff.lib $(SENSOR_VIEWS)/tl1_sensor_ff.lib

# FLOORPLAN
# Die of 146 x 1.728 um by 902 rows of 0.27 um; the banks and the spine fill it. The core
# stands two rows and 8 sites inside, so that no rail or strap ends on the edge as a supply pin.
export DIE_AREA  = 0 0 252.288 243.54
export CORE_AREA = 0.432 0.54 251.856 243.0

export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/keepout.tcl
export PDN_TCL            = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(TOP_FLOW_DIR)/pins.tcl

export MACRO_PLACE_HALO  = 0 0
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# SPARE CELLS
# Clusters for metal-only fixes, placed and fixed before global placement so that every register and pin is
# within 25 um of one. The first stands 6 um outside the sensor at its alarm pin, inside the alarm region.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_ROOT)/flow/common/spares.tcl
export SPARE_BOUND = 25
export SPARE_CLOCK_PORT = clk
export SPARE_ANCHORS = u_sensor:alarm:6

# PLACE
export PLACE_DENSITY          ?= 0.60
# The take rule's paths from the north pins to the ready flops have the least slack, so repair aims above zero.
export SETUP_SLACK_MARGIN      = 10
export PRE_GLOBAL_PLACE_TCL    = $(TOP_FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL   = $(TOP_FLOW_DIR)/scan_stitch.tcl
# spine chains on scan_in[25:16]; the lower bits belong to the banks
export SCAN_CHAINS             = 10
export SCAN_FIRST_PORT         = 16
export POST_DETAIL_PLACE_TCL   = $(TOP_FLOW_DIR)/place_report.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl

# ROUTE
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
