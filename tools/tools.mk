# programs for each step
SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
EQUIV_EXE ?= eqcheck

FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR ?= $(ASAP7_DIR)/lib/NLDM

FLOW_BUILD ?= build/flow
NUM_CORES ?= 8

# synthesis inputs
SYNTH_LIBS ?= $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*))
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
SYNTH_EFFORT ?= medium
SYNTH_SDC_MODE ?= func

synth_macro_libs = $(foreach macro,$(LEVEL_MACROS_$1),$(ASAP7_LIB_DIR)/$(macro).lib) $(LEVEL_VIEW_LIBS_$1)
synth_files = $(if $(SYNTH_FILES_$1),$(SYNTH_FILES_$1),$(shell python3 flow/design.py $1 files))
synth_includes = $(shell python3 flow/design.py $1 inc 2>/dev/null)
synth_defines = $(shell python3 flow/design.py $1 defines 2>/dev/null)

# one netlist per level, shared by both revisions
.SECONDEXPANSION:
.PRECIOUS: $(FLOW_BUILD)/%/synth/netlist.v
$(FLOW_BUILD)/%/synth/netlist.v: $$(call synth_files,$$*) $$(call level_sdc,$$*) $$(LEVEL_VIEW_LIBS_$$*) tools/synth.tcl
	@mkdir -p $(@D)
	DESIGN_NAME=$(or $(LEVEL_TOP_$*),$*) SYNTH_OUT=$(@D) NUM_CORES=$(NUM_CORES) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(call synth_macro_libs,$*)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_FILES="$(call synth_files,$*)" SYNTH_INCLUDES="$(call synth_includes,$*)" \
	SYNTH_DEFINES="$(call synth_defines,$*)" SYNTH_BLACKBOXES="$(LEVEL_BLACKBOXES_$*)" \
	SYNTH_SDC="$(call level_sdc,$*)" SYNTH_SDC_MODE=$(SYNTH_SDC_MODE) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH_EXE) --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || (tail -30 $(@D)/synth.log; exit 1)
	@grep -h "FLOW-040" $(@D)/synth.log || true

.PHONY: synth-%
synth-%: $(FLOW_BUILD)/%/synth/netlist.v
	@cat $(FLOW_BUILD)/$*/synth/results.txt

# equivalence of a level's last layout netlist with its RTL, in functional mode:
# scan enable held low, scan outputs off both sides, macros and partitions compared at their pins
EQUIV_STAGE ?= 3_3_place_gp
EQUIV_BUDGET_S ?= 1200
EQUIV_LIBS ?= $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $(ASAP7_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
equiv_dir = $(FLOW_BUILD)/$1/equiv-$(EQUIV_STAGE)
equiv_netlist = $(FLOW_BUILD)/$1/reports-base/$(EQUIV_STAGE)/$(EQUIV_STAGE).v
equiv_clocks_nmt_bank := clk_core
equiv_clocks_nmt_msg_engine := clk_core
equiv_clocks_gunwale_nmt := clk_core, clk_fabric
comma := ,
# two clocks: glitches and crossings are left to sign-off's own checks
equiv_extra_gunwale_nmt := control_rule: off

.PHONY: equiv-%
equiv-%: $(FLOW_BUILD)/%/synth/netlist.v
	@test -f $(call equiv_netlist,$*) || (echo "equiv-$*: $(call equiv_netlist,$*) is missing"; exit 1)
	rm -rf $(call equiv_dir,$*) && mkdir -p $(call equiv_dir,$*)/in
	$(SYNTH_EXE) ref --top $* $(foreach lib,$(SYNTH_LIBS) $(call synth_macro_libs,$*),--lib $(lib)) \
	  $(foreach box,$(LEVEL_BLACKBOXES_$*),--blackbox $(box)) --remove-port scan_out \
	  --findings $(call equiv_dir,$*)/in/ref.findings -o $(call equiv_dir,$*)/in/ref.v $(call synth_files,$*) \
	  > $(call equiv_dir,$*)/ref.log 2>&1 || (tail -20 $(call equiv_dir,$*)/ref.log; exit 1)
	python3 tools/netlist_without_ports.py $(call equiv_netlist,$*) $(call equiv_dir,$*)/in/net.v scan_out
	cp -r $(FLOW_BUILD)/$*/synth/stages $(call equiv_dir,$*)/in/stages
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS) $(call synth_macro_libs,$*),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(equiv_clocks_$*)]"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(equiv_extra_$*),echo "$(equiv_extra_$*)";) \
	  echo "ignored_cells: ['TAPCELL*']"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log" ) > $(call equiv_dir,$*)/job.yaml
	cd $$(realpath $(call equiv_dir,$*)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equiv-$*: exit $$status, not proved equivalent"; exit 1; fi

# settings of the place-and-route program that later repairs follow, set after the floorplan
PNR_SETTINGS_TCL ?= $(CURDIR)/tools/pnr_settings.tcl

# options of the place-and-route program's timing repair that the ECO rounds use
PNR_REPAIR_OPTIONS_TCL ?= $(CURDIR)/tools/repair_options.tcl
