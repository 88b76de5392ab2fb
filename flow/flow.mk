LEVELS := nmt_bank nmt_msg_engine gunwale_nmt
# levels whose repairs follow the place-and-route program's own settings
PNR_SETTINGS_LEVELS := gunwale_nmt
SIGNOFF_SDC_DIR ?= /opt/signoff

LEVEL_MACROS_nmt_bank := fakeregfile_128x64
LEVEL_MACROS_nmt_msg_engine := fakeregfile_64x64
LEVEL_MACROS_gunwale_nmt :=
LEVEL_PICTURE_LEFS_gunwale_nmt = $(call view_dir,nmt_bank,base)/nmt_bank.lef $(call view_dir,nmt_msg_engine,$1)/nmt_msg_engine.lef

# the top sees each partition as a block with the views of its placed layout
LEVEL_BLACKBOXES_gunwale_nmt := nmt_bank nmt_msg_engine
view_dir = $(FLOW_BUILD)/$1/views-$2
LEVEL_VIEW_LIBS_gunwale_nmt = $(wildcard $(call view_dir,nmt_bank,base)/nmt_bank_slow.lib $(call view_dir,nmt_msg_engine,base)/nmt_msg_engine_slow.lib)

# the committed constraints, or a trial copy until they exist
level_sdc = $(firstword $(wildcard constraints/$(or $(LEVEL_TOP_$1),$1).sdc) $(FLOW_BUILD)/trial/$1.sdc)

# the outlines that each level's plan is sized from
PLAN_INPUTS_nmt_bank := nmt_bank
PLAN_INPUTS_nmt_msg_engine := nmt_bank nmt_msg_engine
PLAN_INPUTS_gunwale_nmt := nmt_bank nmt_msg_engine

# one layout run per level and revision, in the flow scripts' own folders; the thread count is
# fixed, since the placer and router give the same layout again only at the same count
FLOW_CORES := 4
ORFS_PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# the scripts and settings that the flow runs at each level, besides the plan's own files
LAYOUT_SCRIPTS_COMMON := flow/common/config.mk flow/post_floorplan.tcl flow/scan_swap.tcl flow/scan_stitch.tcl \
	flow/cts_pre.tcl flow/cts_post.tcl flow/floorplan_util.tcl tools/pnr_settings.tcl tools/repair_options.tcl
LAYOUT_SCRIPTS_nmt_bank := $(LAYOUT_SCRIPTS_COMMON) flow/nmt_bank/config.mk flow/pdn_partition.tcl
LAYOUT_SCRIPTS_nmt_msg_engine := $(LAYOUT_SCRIPTS_COMMON) flow/nmt_msg_engine/config.mk flow/pdn_partition.tcl
LAYOUT_SCRIPTS_gunwale_nmt := $(LAYOUT_SCRIPTS_COMMON) flow/gunwale_nmt/config.mk flow/pdn_top.tcl \
	flow/cts_balance.tcl flow/final_top.tcl

run_dir = $(FLOW_BUILD)/$1
results_dir = $(FLOW_BUILD)/$1/results/asap7/$1/$2
plan_dir = $(FLOW_BUILD)/$1/plan-$2

# The flow scripts' make file names stage outputs that only a serial run creates, so it runs with
# one job and stops at the first error, whatever make signoff runs side by side.
orfs = $(MAKE) -j1 -S --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$1/config.mk \
	WORK_HOME=$(CURDIR)/$(call run_dir,$1) FLOW_VARIANT=$2 \
	FLOW_DIR=$(CURDIR)/flow LEVEL_PLAN_DIR=$(CURDIR)/$(call plan_dir,$1,$2) \
	LEVEL_NETLIST=$(CURDIR)/$(FLOW_BUILD)/$1/synth/netlist.v \
	LEVEL_SDC=$(CURDIR)/$(call level_sdc,$1) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	TOP_BANK_VIEWS=$(CURDIR)/$(call view_dir,nmt_bank,base) TOP_ENGINE_VIEWS=$(CURDIR)/$(call view_dir,nmt_msg_engine,$2) \
	PNR_SETTINGS_TCL=$(if $(filter $1,$(PNR_SETTINGS_LEVELS)),$(PNR_SETTINGS_TCL)) \
	PNR_REPAIR_OPTIONS_TCL=$(PNR_REPAIR_OPTIONS_TCL) \
	-o $(CURDIR)/$(call results_dir,$1,$2)/1_2_yosys.v -o $(CURDIR)/$(call results_dir,$1,$2)/1_2_yosys.sdc

# $1 level, $2 revision
define level_rules
.PHONY: plan-$1-$2 floorplan-$1-$2 place-$1-$2 gp-$1-$2 repair-$1-$2 cts-$1-$2 grt-$1-$2 route-$1-$2 finish-$1-$2 eco-$1-$2

$(call plan_dir,$1,$2)/plan.json: flow/floorplan.py flow/floorplan.toml $(foreach level,$(PLAN_INPUTS_$1),$(FLOW_BUILD)/$(level)/synth/netlist.v)
	python3 flow/floorplan.py --level $1 --variant $2 --platform-dir $(ORFS_PLATFORM_DIR) \
	  --build $(FLOW_BUILD) --out $(call plan_dir,$1,$2)

plan-$1-$2: $(call plan_dir,$1,$2)/plan.json

# a new netlist, constraint, plan or layout script restarts the layout at its first stage; the
# generator rewrites only the plan files whose text changes
$(call results_dir,$1,$2)/1_2_yosys.v: $(FLOW_BUILD)/$1/synth/netlist.v $(call level_sdc,$1) $(call plan_dir,$1,$2)/plan.json \
	$(wildcard $(call plan_dir,$1,$2)/*.tcl $(call plan_dir,$1,$2)/floorplan.mk) $(LAYOUT_SCRIPTS_$1)
	@mkdir -p $$(@D)
	cp $(FLOW_BUILD)/$1/synth/netlist.v $$@
	cp $(call level_sdc,$1) $(call results_dir,$1,$2)/1_2_yosys.sdc
	rm -f $(call results_dir,$1,$2)/1_synth.odb

floorplan-$1-$2: $(call results_dir,$1,$2)/1_2_yosys.v
	$(call orfs,$1,$2) floorplan

gp-$1-$2: $(call results_dir,$1,$2)/1_2_yosys.v
	$(call orfs,$1,$2) $(CURDIR)/$(call results_dir,$1,$2)/3_3_place_gp.odb

place-$1-$2: $(call results_dir,$1,$2)/1_2_yosys.v
	$(call orfs,$1,$2) place

cts-$1-$2: $(call results_dir,$1,$2)/1_2_yosys.v
	$(call orfs,$1,$2) cts

# setup repair after placement, ahead of the clock tree
repair-$1-$2: $(call results_dir,$1,$2)/1_2_yosys.v
	$(call orfs,$1,$2) $(CURDIR)/$(call results_dir,$1,$2)/3_6_place_repair_timing.odb

# global route alone, to judge overflow and timing before the detailed route
grt-$1-$2: $(call results_dir,$1,$2)/1_2_yosys.v
	$(call orfs,$1,$2) grt

route-$1-$2: $(call results_dir,$1,$2)/1_2_yosys.v
	$(call orfs,$1,$2) route

# fill, final report with extracted parasitics, and the merged GDS
finish-$1-$2: $(call results_dir,$1,$2)/1_2_yosys.v
	$(call orfs,$1,$2) finish

# Up to three ECO rounds on each route, each followed by the final report and the GDS: a later
# round mends what the earlier one's new wires shifted, and the rounds end at the first that
# finds nothing to repair. Rounds made again start from the route, not from the last rounds.
$(call results_dir,$1,$2)/5_route.odb: $(call results_dir,$1,$2)/1_2_yosys.v
	$(call orfs,$1,$2) finish

$(call results_dir,$1,$2)/eco.done: $(call results_dir,$1,$2)/5_route.odb flow/eco.tcl
	rm -f $(call results_dir,$1,$2)/6_1_fill.odb $(call results_dir,$1,$2)/6_final.odb
	$(call orfs,$1,$2) finish
	for round in 1 2 3; do \
	  $(call orfs,$1,$2) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco_$$$$round && \
	  $(call orfs,$1,$2) do-6_final.sdc do-6_report do-gds || exit 1; \
	  if grep -q "ECO: nothing to repair" $(FLOW_BUILD)/$1/logs/asap7/$1/$2/eco_$$$$round.log; then break; fi; \
	done
	touch $$@

eco-$1-$2: $(call results_dir,$1,$2)/eco.done
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level),base)))
$(foreach level,nmt_msg_engine gunwale_nmt,$(eval $(call level_rules,$(level),revb)))

# figures and checks of a saved stage, in a session of its own
REPORT_STAGES := 2_floorplan 3_3_place_gp 3_place 3_6_place_repair_timing 4_cts 6_final
report_stage = $(call orfs,$1,$2) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl \
	RUN_LOG_NAME_STEM=report_$3 REPORT_STAGE=$3 REPORT_OUT=$(CURDIR)/$(FLOW_BUILD)/$1/reports-$2/$3

define report_rules
.PHONY: report-$1-$2-$3
report-$1-$2-$3:
	$(call report_stage,$1,$2,$3)
endef

# clock-gating checks of every local gate and the forwarding loop, on the routed layout
LOOP_REGISTERS_nmt_bank := u_execute.result_data*
define gates_rules
.PHONY: gates-$1-$2
gates-$1-$2:
	$(call orfs,$1,$2) run RUN_SCRIPT=$(CURDIR)/flow/report_gates.tcl RUN_LOG_NAME_STEM=report_gates \
	  REPORT_OUT=$(CURDIR)/$(FLOW_BUILD)/$1/reports-$2/gates LOOP_REGISTERS="$(LOOP_REGISTERS_$1)"
endef

$(foreach level,$(LEVELS),$(eval $(call gates_rules,$(level),base)))
$(foreach level,nmt_msg_engine gunwale_nmt,$(eval $(call gates_rules,$(level),revb)))

$(foreach level,$(LEVELS),$(foreach stage,$(REPORT_STAGES),$(eval $(call report_rules,$(level),base,$(stage)))))
$(foreach level,nmt_msg_engine gunwale_nmt,$(foreach stage,$(REPORT_STAGES),$(eval $(call report_rules,$(level),revb,$(stage)))))

# layout pictures, drawn by OpenROAD from a stage's DEF
picture_lefs = $(ORFS_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(ORFS_PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ORFS_PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,$(LEVEL_MACROS_$1),$(ORFS_PLATFORM_DIR)/lef/$(macro).lef) $(call LEVEL_PICTURE_LEFS_$1,$2)
picture = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(call picture_lefs,$1,$2)" \
	PICTURE_DEF=$(FLOW_BUILD)/$1/reports-$2/$3/$3.def PICTURE_PNG=$(realpath $(FLOW_BUILD))/$1/reports-$2/$3/$3.png \
	PICTURE_WIDTH=$(or $(PICTURE_WIDTH),1000) openroad -no_init -exit -gui flow/picture.tcl

define picture_rules
.PHONY: picture-$1-$2-$3
picture-$1-$2-$3:
	$(call picture,$1,$2,$3)
endef

$(foreach level,$(LEVELS),$(foreach stage,$(REPORT_STAGES),$(eval $(call picture_rules,$(level),base,$(stage)))))
$(foreach level,nmt_msg_engine gunwale_nmt,$(foreach stage,$(REPORT_STAGES),$(eval $(call picture_rules,$(level),revb,$(stage)))))

# partition views for the top, one session a corner, and the hand-off netlist, parasitics and constraints
VIEW_STAGE ?= 6_final
write_view = mkdir -p $(CURDIR)/$(call view_dir,$1,$2) && $(call orfs,$1,$2) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
	RUN_LOG_NAME_STEM=views_$3 CORNERS=$3 VIEW_STAGE=$(VIEW_STAGE) VIEW_LEF=$4 VIEW_OUT=$(CURDIR)/$(call view_dir,$1,$2)

define view_rules
.PHONY: views-$1-$2
views-$1-$2: $(call view_dir,$1,$2)/$1.lef

$(call view_dir,$1,$2)/$1.lef: $(call results_dir,$1,$2)/eco.done $(call level_sdc,$1) flow/write_views.tcl
	$(call write_view,$1,$2,slow,1)
	$(call write_view,$1,$2,fast,0)
	$(call write_view,$1,$2,typical,0)
	$(if $(filter 6_final,$(VIEW_STAGE)),cp $(call results_dir,$1,$2)/6_final.v $(call view_dir,$1,$2)/$1.v && \
	  cp $(call results_dir,$1,$2)/6_final.spef $(call view_dir,$1,$2)/$1.spef && \
	  cp $(call results_dir,$1,$2)/6_final.sdc $(call view_dir,$1,$2)/$1.sdc && \
	  cp $(call results_dir,$1,$2)/6_final.gds $(call view_dir,$1,$2)/$1.gds)
endef

$(foreach level,nmt_bank nmt_msg_engine,$(eval $(call view_rules,$(level),base)))
$(eval $(call view_rules,nmt_msg_engine,revb))

# continuous integration: the bank through global placement with its checks, the floorplan
# and scan check, and the proof of the placed netlist against the RTL
.PHONY: ci-flow
ci-flow: check-floorplan-case
	$(MAKE) --no-print-directory gp-nmt_bank-base
	$(MAKE) --no-print-directory report-nmt_bank-base-3_3_place_gp
	python3 flow/check_floorplan.py --plan $(call plan_dir,nmt_bank,base)/plan.json \
	  --def $(FLOW_BUILD)/nmt_bank/reports-base/3_3_place_gp/3_3_place_gp.def --config flow/nmt_bank/config.mk
	$(MAKE) --no-print-directory equiv-nmt_bank EQUIV_STAGE=3_3_place_gp

# the floorplan check must fail on a layout that breaks its plan
.PHONY: check-floorplan-case
check-floorplan-case:
	@mkdir -p $(FLOW_BUILD); case=tests/cases/floorplan_bad_sram; \
	if python3 flow/check_floorplan.py --plan $$case/plan.json --def $$case/layout.def \
	    --config $$case/config.mk > $(FLOW_BUILD)/floorplan_bad_sram.log; then \
	  echo "check_floorplan.py passed $$case, which breaks its plan"; exit 1; fi; \
	grep -q "FAULT macro u_ram is R0, the plan has MY" $(FLOW_BUILD)/floorplan_bad_sram.log && \
	grep -q "FAULT pin clk_core on the west edge" $(FLOW_BUILD)/floorplan_bad_sram.log && \
	echo "check_floorplan.py failed $$case on its SRAM orientation and pin side, as it must"

# every level from its netlist through the ECO rounds to GDS and its views: the partitions side by
# side, the top's synthesis once the partitions' views exist, and each top after its own engine
LAYOUT_JOBS ?= 4
LAYOUT_STEPS := nmt_bank-base nmt_msg_engine-base nmt_msg_engine-revb gunwale_nmt-base gunwale_nmt-revb
STEP_LOGS := build/steps
step_clock = echo "$1,$$(date +%s)" >> $(STEP_LOGS)/times.csv

.PHONY: layout $(foreach step,$(LAYOUT_STEPS),layout-step-$(step)) $(foreach level,$(LEVELS),layout-step-synth-$(level))
layout:
	@mkdir -p $(STEP_LOGS)
	$(MAKE) --no-print-directory -j $(LAYOUT_JOBS) $(foreach step,$(LAYOUT_STEPS),layout-step-$(step))

# one synthesis a level, ahead of the revisions that share its netlist
layout-step-synth-gunwale_nmt: layout-step-nmt_bank-base layout-step-nmt_msg_engine-base
$(foreach level,$(LEVELS),layout-step-synth-$(level)): layout-step-synth-%:
	@mkdir -p $(STEP_LOGS); $(call step_clock,synthesis $* start)
	$(MAKE) --no-print-directory $(FLOW_BUILD)/$*/synth/netlist.v NUM_CORES=$(FLOW_CORES) > $(STEP_LOGS)/synth-$*.log 2>&1 \
	  || (tail -20 $(STEP_LOGS)/synth-$*.log; exit 1)
	@$(call step_clock,synthesis $* end)

layout-step-nmt_bank-base: layout-step-synth-nmt_bank
# the engine's outline is sized with the bank's, so its plan reads the bank's netlist too
layout-step-nmt_msg_engine-base layout-step-nmt_msg_engine-revb: layout-step-synth-nmt_msg_engine layout-step-synth-nmt_bank
layout-step-nmt_bank-base layout-step-nmt_msg_engine-base layout-step-nmt_msg_engine-revb: layout-step-%:
	@mkdir -p $(STEP_LOGS); $(call step_clock,layout $* start)
	$(MAKE) --no-print-directory eco-$* views-$* > $(STEP_LOGS)/layout-$*.log 2>&1 || (tail -20 $(STEP_LOGS)/layout-$*.log; exit 1)
	@$(call step_clock,layout $* end)

layout-step-gunwale_nmt-base: layout-step-synth-gunwale_nmt
layout-step-gunwale_nmt-revb: layout-step-synth-gunwale_nmt layout-step-nmt_msg_engine-revb
layout-step-gunwale_nmt-base layout-step-gunwale_nmt-revb: layout-step-%:
	@$(call step_clock,layout $* start)
	$(MAKE) --no-print-directory eco-$* > $(STEP_LOGS)/layout-$*.log 2>&1 || (tail -20 $(STEP_LOGS)/layout-$*.log; exit 1)
	@$(call step_clock,layout $* end)

# The whole sign-off run of every level and revision, each in a folder of its own, as the tops'
# configuration finds the partitions' reports. A partition's run starts once its layout is done, a
# top's once its layout and every partition's run are: the two tops' runs together took 14 GB at
# most, beside three partition runs they might not fit. A run's verdict is kept and the others go on; the target fails at the end if any failed.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6
SIGNOFF_STEPS := $(LAYOUT_STEPS) $(foreach eco,$(ECOS),$(ECO_STEPS_$(eco)))
# an ECO's runs read its own configuration, signoff/ECO_LEVEL.toml
signoff_step_config = signoff/$(addsuffix _,$(filter $(ECOS),$(subst -, ,$1)))$(firstword $(subst -, ,$1)).toml
signoff_step_run = signoff run $(call signoff_step_config,$1) \
	$(if $(filter nmt_bank-%,$1),,-D variant=$(lastword $(subst -, ,$1))) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	--out $(SIGNOFF_RUNS)/layout-$1

.PHONY: $(foreach step,$(SIGNOFF_STEPS),signoff-step-$(step)) signoff-steps
$(foreach step,$(SIGNOFF_STEPS),signoff-step-$(step)): signoff-step-%: layout-step-%
	@mkdir -p $(SIGNOFF_RUNS); $(call step_clock,signoff $* start)
	@$(call signoff_step_run,$*) > $(SIGNOFF_RUNS)/layout-$*.log 2>&1; \
	  tail -n 1 $(SIGNOFF_RUNS)/layout-$*.log > $(SIGNOFF_RUNS)/layout-$*.verdict; \
	  echo "$*: $$(cat $(SIGNOFF_RUNS)/layout-$*.verdict)"
	@$(call step_clock,signoff $* end)

signoff-step-gunwale_nmt-base: signoff-step-nmt_bank-base signoff-step-nmt_msg_engine-base | signoff-step-nmt_msg_engine-revb
signoff-step-gunwale_nmt-revb: signoff-step-nmt_bank-base signoff-step-nmt_msg_engine-revb | signoff-step-nmt_msg_engine-base

# The static drop of each layout with every SRAM drawing 2 mW more than in the workload, at SS
# (signoff/LEVEL_drop.toml): power and ir alone, in a folder of its own. A top's run takes its
# partitions' power from their drop runs, through a configuration that flow/drop_config.py writes.
# These runs take no SIGNOFF_FLAGS, since a recorded figure would replace the whole run's workload
# power.
drop_step_rev = $(lastword $(subst -, ,$1))
drop_step_config = $(if $(filter gunwale_nmt-%,$1),$(SIGNOFF_RUNS)/drop-$1.toml,signoff/$(firstword $(subst -, ,$1))_drop.toml)
drop_step_run = signoff run $(call drop_step_config,$1) \
	$(if $(filter nmt_bank-%,$1),,-D variant=$(call drop_step_rev,$1)) \
	$(if $(filter gunwale_nmt-%,$1),-D bank_signoff=$(SIGNOFF_RUNS)/drop-nmt_bank-base \
	  -D engine_signoff=$(SIGNOFF_RUNS)/drop-nmt_msg_engine-$(call drop_step_rev,$1)) \
	--only power,ir -j $(SIGNOFF_CORES) --out $(SIGNOFF_RUNS)/drop-$1
drop_step_top_config = python3 flow/drop_config.py --include signoff/gunwale_nmt_drop.toml \
	--macro nmt_bank=$(SIGNOFF_RUNS)/drop-nmt_bank-base/report.json \
	--macro nmt_msg_engine=$(SIGNOFF_RUNS)/drop-nmt_msg_engine-$(call drop_step_rev,$1)/report.json \
	--out $(SIGNOFF_RUNS)/drop-$1.toml

.PHONY: $(foreach step,$(LAYOUT_STEPS),drop-step-$(step))
$(foreach step,$(LAYOUT_STEPS),drop-step-$(step)): drop-step-%: layout-step-%
	@mkdir -p $(SIGNOFF_RUNS); $(call step_clock,drop $* start)
	@rm -rf $(SIGNOFF_RUNS)/drop-$* && : > $(SIGNOFF_RUNS)/drop-$*.log; \
	  $(if $(filter gunwale_nmt-%,$*),$(call drop_step_top_config,$*) >> $(SIGNOFF_RUNS)/drop-$*.log 2>&1 && )\
	  $(call drop_step_run,$*) >> $(SIGNOFF_RUNS)/drop-$*.log 2>&1; \
	  tail -n 1 $(SIGNOFF_RUNS)/drop-$*.log > $(SIGNOFF_RUNS)/drop-$*.verdict; \
	  echo "$* drop: $$(cat $(SIGNOFF_RUNS)/drop-$*.verdict)"
	@$(call step_clock,drop $* end)

drop-step-gunwale_nmt-base: drop-step-nmt_bank-base drop-step-nmt_msg_engine-base
drop-step-gunwale_nmt-revb: drop-step-nmt_bank-base drop-step-nmt_msg_engine-revb

# a drop run passes when sign-off ran both of its checks and passed them
drop_passed = python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
	sys.exit(not all(checks.get(name, {}).get("status") == "pass" for name in ("power", "ir")))'

signoff-steps: $(foreach step,$(SIGNOFF_STEPS),signoff-step-$(step)) $(foreach step,$(LAYOUT_STEPS),drop-step-$(step))

# make layout, any open ECO's layouts, every whole sign-off run, then the project's own checks on the routed
# layouts; every verdict and each step's time is printed, and the target fails unless all pass
.PHONY: signoff
signoff:
	@mkdir -p $(STEP_LOGS) $(SIGNOFF_RUNS); rm -f $(STEP_LOGS)/times.csv $(SIGNOFF_RUNS)/layout-*.verdict $(SIGNOFF_RUNS)/drop-*.verdict; \
	$(call step_clock,make signoff start)
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-steps; echo "layouts and sign-off runs ended with status $$?"
	@$(call step_clock,checks start); $(MAKE) --no-print-directory checks > $(STEP_LOGS)/checks.log 2>&1; \
	  echo $$? > $(STEP_LOGS)/checks.status; $(call step_clock,checks end); cat $(STEP_LOGS)/checks.log
	@$(call step_clock,make signoff end); python3 flow/step_times.py $(STEP_LOGS)/times.csv
	@$(MAKE) --no-print-directory signoff-verdict

# the verdict of the last make signoff, from each run's last line and the checks' status
.PHONY: signoff-verdict
signoff-verdict:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "$$step: $$(cat $(SIGNOFF_RUNS)/layout-$$step.verdict 2>/dev/null)"; \
	  grep -q "^SIGNOFF PASS " $(SIGNOFF_RUNS)/layout-$$step.verdict 2>/dev/null || failed="$$failed $$step"; \
	done; \
	for step in $(LAYOUT_STEPS); do \
	  echo "$$step drop: $$(cat $(SIGNOFF_RUNS)/drop-$$step.verdict 2>/dev/null)"; \
	  $(drop_passed) $(SIGNOFF_RUNS)/drop-$$step/report.json 2>/dev/null || failed="$$failed drop-$$step"; \
	done; \
	echo "checks: status $$(cat $(STEP_LOGS)/checks.status 2>/dev/null)"; \
	test "$$(cat $(STEP_LOGS)/checks.status 2>/dev/null)" = 0 || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: not passed:$$failed"; exit 1; fi; \
	echo "make signoff: SIGNOFF PASS at every level and revision, and every check passed"
