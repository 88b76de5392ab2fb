export DESIGN_NAME = gunwale_nmt
include $(FLOW_DIR)/common/config.mk

# Scan enable and test mode stay at their functional values here: free, they would time the
# tile-wide scan and test nets at the core period. Shift paths are repaired in shift mode.

# partitions as blocks, with the views of their own layouts
export LEVEL_LEFS = $(TOP_BANK_VIEWS)/nmt_bank.lef $(TOP_ENGINE_VIEWS)/nmt_msg_engine.lef
export LEVEL_SLOW_LIBS = $(TOP_BANK_VIEWS)/nmt_bank_slow.lib $(TOP_ENGINE_VIEWS)/nmt_msg_engine_slow.lib
export LEVEL_FAST_LIBS = $(TOP_BANK_VIEWS)/nmt_bank_fast.lib $(TOP_ENGINE_VIEWS)/nmt_msg_engine_fast.lib
export LEVEL_TYPICAL_LIBS = $(TOP_BANK_VIEWS)/nmt_bank_typical.lib $(TOP_ENGINE_VIEWS)/nmt_msg_engine_typical.lib
export ADDITIONAL_GDS = $(TOP_BANK_VIEWS)/nmt_bank.gds $(TOP_ENGINE_VIEWS)/nmt_msg_engine.gds

# floorplan: M1 to M7 for signals, M8 and M9 for supply, every pin fixed by the plan
export PDN_TCL = $(FLOW_DIR)/pdn_top.tcl
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7

# placement
export PLACE_DENSITY = 0.55
export SCAN_CHAINS = clk_core 80 8 clk_fabric 88 2

# clock tree: the banks' root gates at the spine centre, each partition's clock pin
# balanced against the insertion delay of its view, with skew spent where the crossbar
# paths between partitions need it
export CTS_ARGS = -sink_clustering_enable -max_skew 80 -useful_skew 60
export POST_CTS_BALANCE_TCL = $(FLOW_DIR)/cts_balance.tcl
export CLOCK_BALANCE_PS = 15

# global route: no repair on its estimates, whose buffering of every long net over the
# partitions filled the spine, and whose hold repair on estimated clock wires added 4,300
# buffers; the ECO round repairs on extracted parasitics instead
export SKIP_INCREMENTAL_REPAIR = 1

# ECO: sign-off read the core ports' input hold 9 to 12 ps worse than the flow at every corner,
# so the top keeps 12 ps. The reset pins' bound counted from the tree's mean arrival, which no
# repair could meet, so the ECO leaves those paths to the constraints.
export ECO_HOLD_MARGIN = 12
# The test_mode tree held 0.372 ns of slew on one long net of rev B (at most 0.32), which the
# flow's timing, holding test_mode by case analysis, gave no slew at all: the top's ECO also reads
# the limits with the test controls free.
export ECO_MODES = func shift free
export ECO_SKIP_FROM = rst_core_n rst_fabric_n

# final report: M8 and M9 carry the grid and need a resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_top.tcl
