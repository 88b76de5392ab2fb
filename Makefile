.DEFAULT_GOAL := help

include tools/tools.mk
# the checks' rules are made from the layouts' folders that the others name, so they are read last
include $(filter-out tools/tools.mk checks/checks.mk,$(sort $(wildcard */*.mk) $(wildcard tb/*/*.mk)))
include checks/checks.mk

.PHONY: help
help:
	@echo "layout, LEVEL = nmt_bank, nmt_msg_engine or gunwale_nmt, REV = base or revb:"
	@echo "  make synth-LEVEL                 synthesis, one netlist for both revisions"
	@echo "  make floorplan-LEVEL-REV         floorplan, macros, pins, grid, scan swap"
	@echo "  make place-LEVEL-REV             placement with scan chains stitched"
	@echo "  make repair-LEVEL-REV            setup repair after placement"
	@echo "  make cts-LEVEL-REV               clock tree and repair"
	@echo "  make grt-LEVEL-REV               global route, to judge overflow and timing"
	@echo "  make finish-LEVEL-REV            detailed route, fill, final report and merged GDS"
	@echo "  make eco-LEVEL-REV               up to three ECO rounds on the routed layout, report and GDS again"
	@echo "  make views-LEVEL-REV             a partition's abstract, timing views and hand-off files"
	@echo "  make layout                      every level through the ECO rounds to GDS, partitions first"
	@echo "  make signoff                     make layout, every whole sign-off run,"
	@echo "                                   make checks (SIGNOFF_FLAGS=--release makes each run a release)"
	@echo "  make report-LEVEL-REV-STAGE      figures and checks of a saved stage"
	@echo "  make picture-LEVEL-REV-STAGE     layout picture of a saved stage"
	@echo "  make equiv-LEVEL                 placed netlist against the RTL"
	@echo "  make ci-flow                     the bank through global placement, with its checks"
	@echo "  make signoff-verdict             the verdicts and checks of the last make signoff"
	@echo "  make handoff                     hand-off views of every level and revision, each set checked"
	@echo "  make gds-picture-LEVEL-REV       picture of the routed layout from its merged GDS"
	@echo "  make congestion-LEVEL-REV        global-route congestion map and tables of a level"
	@echo "  make run-pictures                the committed pictures in runs/pictures, from the two above"
