export DESIGN_NAME = nmt_bank
include $(FLOW_DIR)/common/config.mk

# scan enable and test mode stay free, so that shift paths are timed and repaired too
export SDC_SCAN_FREE = 1

# SRAM views
export LEVEL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export LEVEL_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export LEVEL_FAST_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export LEVEL_TYPICAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# floorplan: M1 to M6 with supply pins on M6, signal pins on the north edge
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = clk_core 0 16

# clock tree: the request queue's and response fifo's gates at their groups' centres
export GROUP_GATES_AT_CENTRE = 1
