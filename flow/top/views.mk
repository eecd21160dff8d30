include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# HAND-OFF VIEWS
# The typical view needs the typical libraries, which no stage of the layout reads.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_VIEWS)/tl1_bank_tt.lib $(SENSOR_VIEWS)/tl1_sensor_tt.lib
