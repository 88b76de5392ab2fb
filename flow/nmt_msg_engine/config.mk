export DESIGN_NAME = nmt_msg_engine
include $(FLOW_DIR)/common/config.mk

# scan enable and test mode stay free, so that shift paths are timed and repaired too
export SDC_SCAN_FREE = 1

# SRAM views
export LEVEL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export LEVEL_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export LEVEL_FAST_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export LEVEL_TYPICAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# floorplan: M1 to M6 with supply pins on M6, links on the west edge, the rest on the south edge
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = clk_core 0 16

# hold repair after the tree may take the delay cells, which give two to three times the delay of
# a BUFx2 for each unit of area; the tree itself is built without them
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# routing: more rounds to clear the last overflow at the link corner
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
