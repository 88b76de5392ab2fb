# the project's own checks of the targets that sign-off does not measure
CHECKS_BUILD := build/checks
CHECK_PY := python3
CHECK_THREADS ?= 4

# the stage each level is checked at, its routed layout unless one is given; the routed stage
# brings its extracted SPEF, and an earlier one has its wires estimated from placement
CHECK_STAGE_nmt_bank ?= 6_final
CHECK_STAGE_nmt_msg_engine ?= 6_final
CHECK_STAGE_gunwale_nmt ?= 6_final
CHECK_LEVELS := nmt_bank nmt_msg_engine gunwale_nmt
CHECK_REVS := base revb
CHECK_LEVEL_REVS := nmt_bank-base nmt_msg_engine-base nmt_msg_engine-revb gunwale_nmt-base gunwale_nmt-revb
CHECK_PARTITION_REVS := nmt_bank-base nmt_msg_engine-base nmt_msg_engine-revb

# An ECO's layouts are checked as the release's: an item LEVEL-REV-ECO for each level that it
# changed, read with the release's layouts of the other levels. Its targets end in -ECO.
CHECK_ECO_LEVEL_REVS := $(foreach eco,$(ECOS),$(call eco_items,$(eco),$(CHECK_LEVEL_REVS)))
CHECK_ECO_PARTITION_REVS := $(foreach eco,$(ECOS),$(call eco_items,$(eco),$(CHECK_PARTITION_REVS)))

# rules of each item, $1 level, $2 revision, $3 ECO or none; and of each top, $1 revision, $2 ECO or none
check_item_rules = $(foreach item,$2,$(eval $(call $1,$(word 1,$(subst -, ,$(item))),$(word 2,$(subst -, ,$(item))),$(word 3,$(subst -, ,$(item))))))
check_top_rules = $(foreach eco,release $(ECOS),$(foreach rev,$(CHECK_REVS),$(eval $(call $1,$(rev),$(filter-out release,$(eco))))))

# $1 level, $2 revision, $3 ECO or none; the bank has one layout for both revisions, and an ECO
# writes only the routed stage
check_rev = $(if $(filter nmt_bank,$1),base,$2)
check_name = $(call layout_name,$1,$2,$3)
check_stage = $(if $(call eco_changes,$1,$2,$3),6_final,$(CHECK_STAGE_$1))
check_parasitics = $(if $(filter 6_final,$(call check_stage,$1,$2,$3)),extracted,estimate)
check_release_results = $(FLOW_BUILD)/$1/results/asap7/$1/$(call check_rev,$1,$2)
check_results = $(if $(call eco_changes,$1,$2,$3),$(call eco_results_$3,$1,$(call check_rev,$1,$2)),$(call check_release_results,$1,$2))
check_views = $(call $(if $(call eco_changes,$1,$2,$3),eco_views_$3,view_dir),$1,$(call check_rev,$1,$2))
check_stage_out = $(CHECKS_BUILD)/stage/$(call check_name,$1,$2,$3)-$(call check_stage,$1,$2,$3)
check_netlist = $(call check_stage_out,$1,$2,$3).v
check_spef = $(call check_stage_out,$1,$2,$3).spef
check_def = $(call check_stage_out,$1,$2,$3).def
check_partition_netlists = $(call check_netlist,nmt_bank,$1,$2) $(call check_netlist,nmt_msg_engine,$1,$2)
check_level_netlists = $(call check_netlist,$1,$2,$3) $(if $(filter gunwale_nmt,$1),$(call check_partition_netlists,$2,$3))

# the top's name in its checks' targets: the revision, or ECO-REV
check_top_name = $(patsubst gunwale_nmt-%,%,$(call check_name,gunwale_nmt,$1,$2))

# the top's design description, RTL, package and bench: the patched copy's for an ECO that changed the top
check_design = $(if $(call eco_changes,gunwale_nmt,,$1),$1_)gunwale_nmt
check_design_field = $(shell python3 flow/design.py $(call check_design,$1) $2)
check_package = $(filter %/nmt_pkg.sv,$(call check_design_field,$1,files))

# whole sign-off runs of each level as make signoff names them, and the name that sign-off gives each
CHECK_SIGNOFF_RUNS ?= build/signoff-runs
check_signoff_run = $(CHECK_SIGNOFF_RUNS)/layout-$(call check_name,$1,$2,$3)
check_run_name = $(if $(call eco_changes,$1,$2,$3),$(call check_name,$1,$2,$3),$(if $(filter nmt_bank,$1),nmt_bank,$1-$2))

# an input that make does not build is looked for in the recipe, so that its absence is a failed check
check_inputs = for file in $1; do test -s $$file || { echo "$2 FAIL: $$file is missing"; exit 1; }; done

# cell libraries: every flavor for pin directions and models, one corner for each analysis
CHECK_LIB_DIR := $(ASAP7_LIB_DIR)
check_libs = $(foreach flavor,$2,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(firstword $(sort $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_$1_nldm_2*.lib*)))))
CHECK_MODEL_LIBS = $(call check_libs,SS,LVT SLVT RVT)
CHECK_SRAM_LIBS = $(CHECK_LIB_DIR)/fakeregfile_128x64.lib $(CHECK_LIB_DIR)/fakeregfile_64x64.lib
CHECK_SRAM_MODELS := tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v tb/models/icg_asap7.v
CHECK_CELLS := $(CHECKS_BUILD)/cells/asap7_cells.v

# netlist, DEF, parasitics and areas of each level's stage, written from its database
define check_stage_rules
$(call check_stage_out,$1,$2,$3).v: $(call check_results,$1,$2,$3)/$(call check_stage,$1,$2,$3).odb \
	$(if $(filter extracted,$(call check_parasitics,$1,$2,$3)),$(call check_results,$1,$2,$3)/$(call check_stage,$1,$2,$3).spef) \
	checks/stage_views.tcl
	@mkdir -p $$(@D)
	@echo "stage views: netlist, DEF, areas and parasitics ($(call check_parasitics,$1,$2,$3)) of $$<"
	@STAGE_DB=$$< STAGE_OUT=$(call check_stage_out,$1,$2,$3) STAGE_PARASITICS=$(call check_parasitics,$1,$2,$3) \
	STAGE_LIBS="$(call check_libs,SS,LVT SLVT)" STAGE_RC=$(ASAP7_DIR)/setRC.tcl \
	STAGE_SPEF=$(call check_results,$1,$2,$3)/$(call check_stage,$1,$2,$3).spef \
	$$(PNR_EXE) -no_init -exit -threads $(CHECK_THREADS) checks/stage_views.tcl > $(call check_stage_out,$1,$2,$3).log 2>&1 \
	  || (tail -20 $(call check_stage_out,$1,$2,$3).log; exit 1)
endef

$(call check_item_rules,check_stage_rules,$(CHECK_LEVEL_REVS) $(CHECK_ECO_LEVEL_REVS))

# simulation models of the kit's cells from their Liberty functions; every clock gate size stands on the
# model in tb/models, which Liberty's state table cannot give, and cells without pins get empty modules
CHECK_GATE_MODEL := ICGx2_ASAP7_75t_L
$(CHECK_CELLS): $(CHECK_MODEL_LIBS)
	@mkdir -p $(@D)
	@TMPDIR=/tmp yosys -q -p "$(foreach lib,$(CHECK_MODEL_LIBS),read_liberty -ignore_miss_func $(lib);) \
	  write_verilog -noattr $@.cells" > $(@D)/yosys.log 2>&1 || (tail -20 $(@D)/yosys.log; exit 1)
	@( cat $@.cells; \
	  for flavor in L R SL; do printf 'module TAPCELL_ASAP7_75t_%s;\nendmodule\n' $$flavor; done; \
	  for gate in $$(zcat -f $(foreach lib,$(CHECK_MODEL_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib))) | grep -o 'cell *( *ICG[A-Za-z0-9_]*' | sed 's/.*( *//' | sort -u); do \
	    if [ $$gate != $(CHECK_GATE_MODEL) ]; then \
	      printf 'module %s (output wire GCLK, input wire ENA, input wire SE, input wire CLK);\n' $$gate; \
	      printf '  $(CHECK_GATE_MODEL) u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n'; \
	    fi; \
	  done ) > $@.all
	@grep -q "^module ICGx5_ASAP7_75t_L " $@.all || (echo "$@: no clock gate sizes"; exit 1)
	@mv $@.all $@ && rm -f $@.cells

# scan flush: every chain of a level shifted through in simulation
CHECK_SCAN_HOLDS_nmt_bank := scan_en=1 test_mode=1 rst_core_n=1
CHECK_SCAN_HOLDS_nmt_msg_engine := scan_en=1 test_mode=1 rst_core_n=1 rst_core_async_n=1
CHECK_SCAN_HOLDS_gunwale_nmt := scan_en=1 test_mode=1 rst_core_n=1 rst_fabric_n=1
CHECK_SCAN_CLOCKS_nmt_bank := clk_core
CHECK_SCAN_CLOCKS_nmt_msg_engine := clk_core
CHECK_SCAN_CLOCKS_gunwale_nmt := clk_core clk_fabric

define scan_flush_rules
.PHONY: check-scan_flush-$(call check_name,$1,$2,$3)
check-scan_flush-$(call check_name,$1,$2,$3): $(call check_level_netlists,$1,$2,$3) $(CHECK_CELLS)
	$(CHECK_PY) checks/scan_flush.py --level $1 $(foreach netlist,$(call check_level_netlists,$1,$2,$3),--netlist $(netlist)) \
	  $(foreach lib,$(CHECK_MODEL_LIBS),--liberty $(lib)) \
	  $(foreach model,$(CHECK_CELLS) $(CHECK_SRAM_MODELS),--model $(model)) \
	  $(foreach clock,$(CHECK_SCAN_CLOCKS_$1),--clock $(clock)) $(foreach hold,$(CHECK_SCAN_HOLDS_$1),--hold $(hold)) \
	  --simulate "$$(CHECK_SIM_RUN)" --work $(CHECKS_BUILD)/scan_flush/$(call check_name,$1,$2,$3)
endef

$(call check_item_rules,scan_flush_rules,$(CHECK_LEVEL_REVS) $(CHECK_ECO_LEVEL_REVS))

# the targets of one check over a list of items
check_item_targets = $(foreach item,$2,check-$1-$(call check_name,$(word 1,$(subst -, ,$(item))),$(word 2,$(subst -, ,$(item))),$(word 3,$(subst -, ,$(item)))))

.PHONY: check-scan_flush check-scan_flush-case $(addprefix check-scan_flush-,$(ECOS))
check-scan_flush: $(call check_item_targets,scan_flush,$(CHECK_LEVEL_REVS))
$(foreach eco,$(ECOS),$(eval check-scan_flush-$(eco): $(call check_item_targets,scan_flush,$(call eco_items,$(eco),$(CHECK_LEVEL_REVS)))))

# broken, forked, swapped, mixed-clock and overlong chains, one crossing a partition, and a flop on no chain
check-scan_flush-case: $(CHECK_CELLS)
	@mkdir -p $(CHECKS_BUILD)/cases; log=$(CHECKS_BUILD)/cases/scan_flush.log; \
	if $(CHECK_PY) checks/scan_flush.py --level scan_case --netlist tests/cases/checks_scan_flush/chains.v \
	    $(foreach lib,$(CHECK_MODEL_LIBS),--liberty $(lib)) --model $(CHECK_CELLS) --model tb/models/icg_asap7.v \
	    --clock clk_core --clock clk_fabric --hold scan_en=1 --hold test_mode=1 --hold rst_core_n=1 \
	    --simulate "$(CHECK_SIM_RUN)" --work $(CHECKS_BUILD)/cases/scan_flush > $$log 2>&1; then \
	  cat $$log; echo "scan_flush.py passed tests/cases/checks_scan_flush, whose chains are faulty"; exit 1; fi; \
	for fault in "scan_in\[1\]: crosses partitions" "scan_in\[2\]: broken after 1 flop" \
	    "scan_in\[3\]: holds 513 flops, more than 512" "scan_in\[4\]: ends on scan_out\[5\]" \
	    "scan_in\[4\]: mixes clocks" "1 scan flops lie on no chain"; do \
	  grep -q "FAULT $$fault" $$log || { cat $$log; echo "scan_flush.py missed: $$fault"; exit 1; }; \
	done; \
	if grep -q "FAULT scan_in\[0\]" $$log; then cat $$log; echo "scan_flush.py faulted the sound chain 0"; exit 1; fi; \
	echo "scan_flush.py failed tests/cases/checks_scan_flush on each faulty chain, as it must"

# four-state reset: the RTL from X, the synthesized netlists and those of each revision's checked stage;
# for an ECO, its patched RTL, its synthesis of the levels that it changed, and its layouts
CHECK_RESET_BENCH := checks/reset_four_state_tb.sv
CHECK_RESET_RTL = $(call check_design_field,,files) $(CHECK_SRAM_MODELS)
check_reset_run = $(CHECK_PY) checks/run_bench.py $(foreach file,$1 $(CHECK_RESET_BENCH),--file $(file)) \
	--top reset_four_state_tb --simulate "$(CHECK_SIM_RUN)" --work $(CHECKS_BUILD)/reset_four_state/$2 \
	--verdict "RESET FOUR-STATE"
check_synth_netlists = $(foreach level,$(CHECK_LEVELS),$(FLOW_BUILD)/$(if $(call eco_changes,$(level),,$1),$1_)$(level)/synth/netlist.v)

.PHONY: check-reset_four_state check-reset_four_state-synth check-reset_four_state-case
check-reset_four_state:
	$(call check_reset_run,$(CHECK_RESET_RTL),rtl)

check-reset_four_state-synth: $(call check_synth_netlists) $(CHECK_CELLS)
	$(call check_reset_run,rtl/common/nmt_pkg.sv $(CHECK_CELLS) $(CHECK_SRAM_MODELS) $(call check_synth_netlists),synth)

define reset_eco_rules
.PHONY: check-reset_four_state-$1 check-reset_four_state-synth-$1
check-reset_four_state-$1: $(eco_src_$1)/.patched
	$$(call check_reset_run,$$(call check_design_field,$1,files) $(CHECK_SRAM_MODELS),rtl-$1)

check-reset_four_state-synth-$1: $(call check_synth_netlists,$1) $(CHECK_CELLS)
	$$(call check_reset_run,$$(call check_package,$1) $(CHECK_CELLS) $(CHECK_SRAM_MODELS) $(call check_synth_netlists,$1),synth-$1)
endef

$(foreach eco,$(ECOS),$(eval $(call reset_eco_rules,$(eco))))

define reset_layout_rules
.PHONY: check-reset_four_state-layout-$(call check_top_name,$1,$2)
check-reset_four_state-layout-$(call check_top_name,$1,$2): $(call check_level_netlists,gunwale_nmt,$1,$2) $(CHECK_CELLS)
	$$(call check_reset_run,$$(call check_package,$2) $(CHECK_CELLS) $(CHECK_SRAM_MODELS) \
	  $(call check_level_netlists,gunwale_nmt,$1,$2),layout-$(call check_top_name,$1,$2))
endef

$(call check_top_rules,reset_layout_rules)

# the top's targets of one check, for the release or an ECO
check_top_targets = $(foreach rev,$(CHECK_REVS),check-$1-$(call check_top_name,$(rev),$2))

.PHONY: check-reset_four_state-layout $(addprefix check-reset_four_state-layout-,$(ECOS))
check-reset_four_state-layout: $(call check_top_targets,reset_four_state-layout)
$(foreach eco,$(ECOS),$(eval check-reset_four_state-layout-$(eco): $(call check_top_targets,reset_four_state-layout,$(eco))))

# the top bench's own four-state runs on the RTL: reset alone, reset in mid-traffic and the directed cases
.PHONY: check-reset_four_state-bench
check-reset_four_state-bench: tests/cases/top_directed.hex
	@$(call four_state_runs,$(CHECKS_BUILD)/four_state/release,$(TB_TOP_RTL) $(TB_TOP_FILES))

# the patched top bench's own four-state runs, whose directed run reads the ECO's cases file
define four_state_eco_rules
.PHONY: check-reset_four_state-bench-$1
check-reset_four_state-bench-$1: $(eco_src_$1)/.patched
	@$$(call four_state_runs,$(CHECKS_BUILD)/four_state/$1,$$(call check_design_field,$1,files) $(CHECK_SRAM_MODELS) \
	  $$(call check_design_field,$1,bench.files),$$(abspath $$(call check_design_field,$1,bench.inc)), \
	  +cases=$$(abspath $$(call check_design_field,$1,bench.data)))
endef

$(foreach eco,$(ECOS),$(eval $(call four_state_eco_rules,$(eco))))

# the planned root gate that reset could not open, and a copy of the bank's queue whose head register
# gate lacks the reset term
check-reset_four_state-case:
	@mkdir -p $(CHECKS_BUILD)/cases; log=$(CHECKS_BUILD)/cases/reset_four_state.log; \
	if $(call check_reset_run,$(filter-out rtl/top/nmt_bank_clock.sv,$(CHECK_RESET_RTL)) \
	    tests/cases/checks_reset_four_state/nmt_bank_clock.sv,case) > $$log 2>&1; then \
	  cat $$log; echo "the four-state reset bench passed a root gate that stays shut in reset"; exit 1; fi; \
	for bank in 0 1 2 3; do \
	  grep -q "bank $$bank had 0 clock edges during reset" $$log || \
	    { cat $$log; echo "the four-state reset bench missed bank $$bank's lost clock"; exit 1; }; \
	done; \
	echo "the four-state reset bench failed a root gate that stays shut in reset, as it must"; \
	log=$(CHECKS_BUILD)/cases/reset_four_state_gate.log; queue=$(CHECKS_BUILD)/cases/reset_gate/nmt_bank_queue.sv; \
	mkdir -p $$(dirname $$queue); \
	sed 's/(pop | input_to_held | ~rst_n)/(pop | input_to_held)/' rtl/bank/nmt_bank_queue.sv > $$queue; \
	if cmp -s rtl/bank/nmt_bank_queue.sv $$queue; then echo "the head gate's reset term was not found to take out"; exit 1; fi; \
	if $(call check_reset_run,$(filter-out rtl/bank/nmt_bank_queue.sv,$(CHECK_RESET_RTL)) $$queue,case_gate) > $$log 2>&1; then \
	  cat $$log; echo "the four-state reset bench passed a queue head gate that reset leaves shut"; exit 1; fi; \
	for bank in 0 1 2 3; do \
	  grep -q "gate .*u_bank$$bank.u_queue.u_held_gate.*: 0 edges during reset" $$log || \
	    { cat $$log; echo "the four-state reset bench missed bank $$bank's shut head gate"; exit 1; }; \
	done; \
	grep -q "4 of 169 register clock gates were shut during reset" $$log || { cat $$log; exit 1; }; \
	echo "the four-state reset bench failed a queue head gate that reset leaves shut, as it must"

# threshold voltage mix of each level's own cells
define vt_mix_rules
.PHONY: check-vt_mix-$(call check_name,$1,$2,$3)
check-vt_mix-$(call check_name,$1,$2,$3): $(call check_netlist,$1,$2,$3)
	$(CHECK_PY) checks/vt_mix.py --level $1 --netlist $(call check_netlist,$1,$2,$3)
endef

$(call check_item_rules,vt_mix_rules,$(CHECK_LEVEL_REVS) $(CHECK_ECO_LEVEL_REVS))

.PHONY: check-vt_mix check-vt_mix-case $(addprefix check-vt_mix-,$(ECOS))
check-vt_mix: $(call check_item_targets,vt_mix,$(CHECK_LEVEL_REVS))
$(foreach eco,$(ECOS),$(eval check-vt_mix-$(eco): $(call check_item_targets,vt_mix,$(call eco_items,$(eco),$(CHECK_LEVEL_REVS)))))

check-vt_mix-case:
	@mkdir -p $(CHECKS_BUILD)/cases; log=$(CHECKS_BUILD)/cases/vt_mix.log; \
	if $(CHECK_PY) checks/vt_mix.py --level vt_case --netlist tests/cases/checks_vt_mix/slvt_heavy.v > $$log 2>&1; then \
	  cat $$log; echo "vt_mix.py passed two SLVT cells of three"; exit 1; fi; \
	grep -q "VT MIX FAIL: SLVT is 66.7% of vt_case's cells" $$log || { cat $$log; exit 1; }; \
	echo "vt_mix.py failed tests/cases/checks_vt_mix at 66.7% SLVT, as it must"

# utilization of each partition's checked stage against the specification's target
CHECK_UTILIZATION_PCT_nmt_bank-base := 53
CHECK_UTILIZATION_PCT_nmt_msg_engine-base := 50
CHECK_UTILIZATION_PCT_nmt_msg_engine-revb := 55
CHECK_UTILIZATION_BAND := 0.5

define utilization_rules
.PHONY: check-utilization-$(call check_name,$1,$2,$3)
check-utilization-$(call check_name,$1,$2,$3): $(call check_netlist,$1,$2,$3)
	$(CHECK_PY) checks/utilization.py --level $(call check_name,$1,$2,$3) --area $(call check_stage_out,$1,$2,$3).area \
	  --target-pct $(CHECK_UTILIZATION_PCT_$1-$2) --band $(CHECK_UTILIZATION_BAND)
endef

$(call check_item_rules,utilization_rules,$(CHECK_PARTITION_REVS) $(CHECK_ECO_PARTITION_REVS))

.PHONY: check-utilization check-utilization-case $(addprefix check-utilization-,$(ECOS))
check-utilization: $(call check_item_targets,utilization,$(CHECK_PARTITION_REVS))
$(foreach eco,$(ECOS),$(eval check-utilization-$(eco): $(call check_item_targets,utilization,$(call eco_items,$(eco),$(CHECK_PARTITION_REVS)))))

# a partition 0.6 points over its target, and an area file cut short
check-utilization-case:
	@mkdir -p $(CHECKS_BUILD)/cases; log=$(CHECKS_BUILD)/cases/utilization.log; case=tests/cases/checks_utilization; \
	if $(CHECK_PY) checks/utilization.py --level utilization_case --area $$case/over.area --target-pct 53 \
	    --band 0.5 > $$log 2>&1; then \
	  cat $$log; echo "utilization.py passed a partition at 53.60% against 53% within 0.5 points"; exit 1; fi; \
	grep -q "UTILIZATION FAIL: utilization_case is at 53.60%, outside 52.5% to 53.5%" $$log || { cat $$log; exit 1; }; \
	if $(CHECK_PY) checks/utilization.py --level utilization_case --area $$case/cut_short.area --target-pct 53 \
	    --band 0.5 > $$log 2>&1; then \
	  cat $$log; echo "utilization.py passed an area file without its core area"; exit 1; fi; \
	grep -q "has no core_area_um2" $$log || { cat $$log; exit 1; }; \
	echo "utilization.py failed tests/cases/checks_utilization over its band and on a file cut short, as it must"

# plain channels between the partitions of each revision's top, from its placed instances and their abstracts;
# the gap between the bank row and the engine is the spine, reported and not held to the channel limit
CHECK_CHANNEL_MAX_UM := 12
check_partition_lefs = $(call check_views,nmt_bank,$1,$2)/nmt_bank.lef $(call check_views,nmt_msg_engine,$1,$2)/nmt_msg_engine.lef

define channels_rules
.PHONY: check-channels-$(call check_top_name,$1,$2)
check-channels-$(call check_top_name,$1,$2): $(call check_netlist,gunwale_nmt,$1,$2)
	$(CHECK_PY) checks/channels.py --level $(call check_name,gunwale_nmt,$1,$2) --def $(call check_def,gunwale_nmt,$1,$2) \
	  $(foreach lef,$(call check_partition_lefs,$1,$2),--lef $(lef)) --spine nmt_bank:nmt_msg_engine \
	  --max-um $(CHECK_CHANNEL_MAX_UM)
endef

$(call check_top_rules,channels_rules)

.PHONY: check-channels check-channels-case $(addprefix check-channels-,$(ECOS))
check-channels: $(call check_top_targets,channels)
$(foreach eco,$(ECOS),$(eval check-channels-$(eco): $(call check_top_targets,channels,$(eco))))

# three blocks in a row 4.32 and 12.96 um apart under a fourth across a spine, and a block without its abstract
check-channels-case:
	@mkdir -p $(CHECKS_BUILD)/cases; log=$(CHECKS_BUILD)/cases/channels.log; case=tests/cases/checks_channels; \
	if $(CHECK_PY) checks/channels.py --level channels_case --def $$case/top.def --lef $$case/blocks.lef \
	    --spine channel_row:channel_head --max-um 12 > $$log 2>&1; then \
	  cat $$log; echo "channels.py passed a channel of 12.96 um"; exit 1; fi; \
	grep -q "FAULT the channel between u_row1 and u_row2 is 12.96 um, more than 12 um" $$log || { cat $$log; exit 1; }; \
	if grep -q "FAULT .*u_row0 and u_row1" $$log; then cat $$log; echo "channels.py faulted the 4.32 um channel"; exit 1; fi; \
	grep -q "^spine *u_row[0-9] *u_head *30.00" $$log || { cat $$log; echo "channels.py missed the spine"; exit 1; }; \
	if $(CHECK_PY) checks/channels.py --level channels_case --def $$case/top.def --lef $$case/blocks_without_head.lef \
	    --spine channel_row:channel_head --max-um 12 > $$log 2>&1; then \
	  cat $$log; echo "channels.py passed a block whose size it could not know"; exit 1; fi; \
	grep -q "FAULT u_head is a channel_head, which no abstract gives" $$log || { cat $$log; exit 1; }; \
	echo "channels.py failed tests/cases/checks_channels on the wide channel and the missing abstract, as it must"

# IR drop shares from each level's drop run (every SRAM at 2 mW more than in the workload, at SS),
# each report held to the layout that the checks see
check_drop_run = $(CHECK_SIGNOFF_RUNS)/drop-$(call check_name,$1,$2,$3)
check_ir_level = $(call check_run_name,$1,$2,$3)=$(call check_drop_run,$1,$2,$3)/report.json
check_ir_run = $(CHECK_PY) checks/ir_share.py --top $(call check_ir_level,gunwale_nmt,$1,$2) \
	--partition $(call check_ir_level,nmt_bank,$1,$2) --partition $(call check_ir_level,nmt_msg_engine,$1,$2) \
	$(foreach level,$(CHECK_LEVELS),--layout $(call check_run_name,$(level),$1,$2)=$(call check_results,$(level),$1,$2)/6_final.def)

define ir_share_rules
.PHONY: check-ir_share-$(call check_top_name,$1,$2)
check-ir_share-$(call check_top_name,$1,$2):
	$(call check_ir_run,$1,$2)
endef

$(call check_top_rules,ir_share_rules)

.PHONY: check-ir_share check-ir_share-case $(addprefix check-ir_share-,$(ECOS))
check-ir_share: $(call check_top_targets,ir_share)
$(foreach eco,$(ECOS),$(eval check-ir_share-$(eco): $(call check_top_targets,ir_share,$(eco))))

check-ir_share-case:
	@mkdir -p $(CHECKS_BUILD)/cases; log=$(CHECKS_BUILD)/cases/ir_share.log; case=tests/cases/checks_ir_share; \
	if $(CHECK_PY) checks/ir_share.py --top gunwale_nmt=$$case/top.json --partition nmt_bank=$$case/bank.json \
	    --partition nmt_msg_engine=$$case/engine.json > $$log 2>&1; then \
	  cat $$log; echo "ir_share.py passed an engine over its share"; exit 1; fi; \
	grep -q "FAULT nmt_msg_engine drops 1.31%, more than its share of 1.0%" $$log && \
	grep -q "FAULT gunwale_nmt and nmt_msg_engine drop 3.15% together" $$log || { cat $$log; exit 1; }; \
	if $(CHECK_PY) checks/ir_share.py --top gunwale_nmt=$$case/top_without_ir.json --partition nmt_bank=$$case/bank.json \
	    > $$log 2>&1; then \
	  cat $$log; echo "ir_share.py passed a report without the figure"; exit 1; fi; \
	grep -q "has no figure ir_drop_pct" $$log || { cat $$log; exit 1; }; \
	if $(CHECK_PY) checks/ir_share.py --top gunwale_nmt=$$case/top_earlier_layout.json --partition nmt_bank=$$case/bank.json \
	    --partition nmt_msg_engine=$$case/bank.json --layout gunwale_nmt=$$case/layout.def > $$log 2>&1; then \
	  cat $$log; echo "ir_share.py passed a report of an earlier layout and one of another level"; exit 1; fi; \
	grep -q "FAULT .*top_earlier_layout.json was made on another layout than $$case/layout.def" $$log && \
	grep -q "FAULT .*bank.json is the run of nmt_bank, not of nmt_msg_engine" $$log || { cat $$log; exit 1; }; \
	if $(CHECK_PY) checks/ir_share.py --top gunwale_nmt=$$case/top_two_layouts.json --partition nmt_bank=$$case/bank.json \
	    --layout gunwale_nmt=$$case/layout.def > $$log 2>&1; then \
	  cat $$log; echo "ir_share.py passed an ECO's report whose layout at the given path is another"; exit 1; fi; \
	grep -q "FAULT .*top_two_layouts.json was made on another layout than $$case/layout.def" $$log || { cat $$log; exit 1; }; \
	echo "ir_share.py failed tests/cases/checks_ir_share on a share, a sum, a missing figure, an earlier layout," \
	  "another level's report and an ECO's report of another layout, as it must"

# flat timing across the hierarchy at each corner on the sign-off runs' netlists and extracted parasitics,
# the top's own on the top and each partition's on its instances
CHECK_CORNERS := slow fast
check_corner_libs = $(call check_libs,$(if $(filter slow,$1),SS,FF),LVT SLVT) $(CHECK_SRAM_LIBS)
check_signoff_netlist = $(call check_signoff_run,$1,$2,$3)/layout/final.v
check_signoff_spef = $(call check_signoff_run,$1,$2,$4)/parasitics/$(if $(filter slow,$3),SS,FF).spef
check_flat_run = FLAT_CORNER=$(strip $1) FLAT_OUT=$(strip $2) FLAT_LIBS="$(strip $3)" FLAT_NETLISTS="$(strip $4)" \
	FLAT_TOP=$(strip $5) FLAT_MODE=func FLAT_SDC=$(strip $6) FLAT_CLOCKS=$(strip $7) FLAT_PARASITICS="$(strip $8)" \
	FLAT_SPEF_TOP=$(strip $9) FLAT_SPEF_BLOCKS="$(strip $(10))" \
	$(PNR_EXE) -no_init -exit -threads $(CHECK_THREADS) checks/flat_timing.tcl > $2/$1.log 2>&1; \
	status=$$?; sed -n '/^corner /,/^FLAT TIMING/p' $2/$1.log | grep -v '^wrote '; \
	if [ $$status -ne 0 ]; then grep -h -i -m 5 'error' $2/$1.log; fi; exit $$status

# $1 revision, $2 corner, $3 ECO or none
define flat_timing_rules
.PHONY: check-flat_timing-$(call check_top_name,$1,$3)-$2
check-flat_timing-$(call check_top_name,$1,$3)-$2:
	@$$(call check_inputs,$(foreach level,$(CHECK_LEVELS),$(call check_signoff_netlist,$(level),$1,$3) \
	  $(call check_signoff_spef,$(level),$1,$2,$3)),FLAT TIMING)
	@mkdir -p $(CHECKS_BUILD)/flat_timing/$(call check_top_name,$1,$3)
	@$$(call check_flat_run,$2,$(CHECKS_BUILD)/flat_timing/$(call check_top_name,$1,$3),$(call check_corner_libs,$2), \
	  $(foreach level,$(CHECK_LEVELS),$(call check_signoff_netlist,$(level),$1,$3)),gunwale_nmt,constraints/gunwale_nmt.sdc, \
	  propagated,extracted by sign-off,$(call check_signoff_spef,gunwale_nmt,$1,$2,$3), \
	  nmt_bank $(call check_signoff_spef,nmt_bank,$1,$2,$3) nmt_msg_engine $(call check_signoff_spef,nmt_msg_engine,$1,$2,$3))
endef

$(foreach eco,release $(ECOS),$(foreach rev,$(CHECK_REVS),$(foreach corner,$(CHECK_CORNERS), \
	$(eval $(call flat_timing_rules,$(rev),$(corner),$(filter-out release,$(eco)))))))

check_flat_targets = $(foreach target,$(call check_top_targets,flat_timing,$1),$(addprefix $(target)-,$(CHECK_CORNERS)))

.PHONY: check-flat_timing check-flat_timing-case $(addprefix check-flat_timing-,$(ECOS))
check-flat_timing: $(call check_flat_targets)
$(foreach eco,$(ECOS),$(eval check-flat_timing-$(eco): $(call check_flat_targets,$(eco))))

# a path from the top's flop through twelve inverters in the partition, at a clock it cannot meet, and
# the same path with the partition's flop clocked late, which misses hold
check-flat_timing-case:
	@mkdir -p $(CHECKS_BUILD)/cases/flat_timing; log=$(CHECKS_BUILD)/cases/flat_timing.log; case=tests/cases/checks_flat_timing; \
	if ( $(call check_flat_run,slow,$(CHECKS_BUILD)/cases/flat_timing,$(call check_libs,SS,LVT),$$case/design.v,flat_case, \
	    $$case/flat_case.sdc,ideal,none,$$case/top.spef,flat_case_part $$case/part.spef) ) > $$log 2>&1; then \
	  cat $$log; echo "flat_timing.tcl passed a crossing path that misses its clock"; exit 1; fi; \
	grep -q "^u_part *in .*top_flop/QN -> u_part/part_flop/D" $$log && grep -q "FLAT TIMING FAIL at slow on setup," $$log \
	  || { cat $$log; exit 1; }; \
	if ( $(call check_flat_run,slow,$(CHECKS_BUILD)/cases/flat_timing,$(call check_libs,SS,LVT),$$case/design.v,flat_case, \
	    $$case/flat_hold_case.sdc,ideal,none,$$case/top.spef,flat_case_part $$case/part.spef) ) > $$log 2>&1; then \
	  cat $$log; echo "flat_timing.tcl passed a crossing path that misses hold at the slow corner"; exit 1; fi; \
	grep -q "FLAT TIMING FAIL at slow on hold," $$log || { cat $$log; exit 1; }; \
	echo "flat_timing.tcl failed tests/cases/checks_flat_timing on setup and, with the partition's clock late, on hold" \
	  "at the slow corner, as it must"

# idle power against the workload's: the top bench's workload run on the netlists, its windows' pins dumped,
# and each window's power on the same netlists and parasitics. The SRAMs' views are typical-only, so
# the figure is an estimate.
CHECK_POWER_LIBS = $(call check_libs,TT,LVT SLVT) $(CHECK_SRAM_LIBS)
check_power_basis = $(foreach level,$(CHECK_LEVELS),$(level)$(if $(call eco_changes,$(level),$1,$2),-$2) \
	$(call check_stage,$(level),$1,$2) $(call check_parasitics,$(level),$1,$2),) \
	at the typical corner; the SRAMs' views are typical-only, so the figure is an estimate$(if \
	$(filter 2_% 3_%,$(call check_stage,gunwale_nmt,$1,$2)),; the top has no clock tree yet and its clock net from the port is not counted)

# An ECO's run takes the patched bench and package of its top's design description, whose bench
# includes its tests from the patched copy.
# The rack budget is set at idle, so idle power may not rise above release 1.3's, as this check
# measured it on its layouts and the locked workload (run record "release 1.3's power on the locked workload")
CHECK_IDLE_MW_base := 4.38
CHECK_IDLE_MW_revb := 4.21

define idle_power_rules
.PHONY: check-idle_power-$(call check_top_name,$1,$2)
check-idle_power-$(call check_top_name,$1,$2): $(call check_level_netlists,gunwale_nmt,$1,$2) $(CHECK_CELLS)
	$(CHECK_PY) checks/idle_power.py --top gunwale_nmt \
	  $(foreach netlist,$(call check_level_netlists,gunwale_nmt,$1,$2),--netlist $(netlist)) \
	  --spef $(call check_spef,gunwale_nmt,$1,$2) --block-spef nmt_bank=$(call check_spef,nmt_bank,$1,$2) \
	  --block-spef nmt_msg_engine=$(call check_spef,nmt_msg_engine,$1,$2) \
	  $(foreach lib,$(CHECK_POWER_LIBS),--liberty $(lib)) --sdc constraints/gunwale_nmt.sdc \
	  --basis "$(strip $(call check_power_basis,$1,$2))" --limit-mw $(CHECK_IDLE_MW_$1) --power "$$(PNR_EXE) -no_init -exit -threads $(CHECK_THREADS) {script}" \
	  $$(foreach file,$$(call check_package,$2) $(CHECK_CELLS) $(CHECK_SRAM_MODELS) \
	    $(call check_level_netlists,gunwale_nmt,$1,$2) $$(call check_design_field,$2,bench.files),--file $$(file)) \
	  --plusarg +test=workload --plusarg +period_ns=$$(TB_TOP_PERIOD) \
	  --simulate "$$(CHECK_SIM_RUN_TWO_TOPS)" --work $(abspath $(CHECKS_BUILD)/idle_power/$(call check_top_name,$1,$2))

check-idle_power-$(call check_top_name,$1,$2): CHECK_SIM_INCLUDE = $$(call check_design_field,$2,bench.inc)
endef

$(call check_top_rules,idle_power_rules)

.PHONY: check-idle_power check-idle_power-case $(addprefix check-idle_power-,$(ECOS))
check-idle_power: $(call check_top_targets,idle_power)
$(foreach eco,$(ECOS),$(eval check-idle_power-$(eco): $(call check_top_targets,idle_power,$(eco))))

# a two-flop design whose idle window toggles half as often as its busy one, against the share and
# against a bound in mW
check-idle_power-case:
	@mkdir -p $(CHECKS_BUILD)/cases; log=$(CHECKS_BUILD)/cases/idle_power.log; case=tests/cases/checks_idle_power; \
	if $(CHECK_PY) checks/idle_power.py --top idle_case --netlist $$case/design.v \
	    $(foreach lib,$(call check_libs,TT,LVT),--liberty $(lib)) --sdc $$case/idle_case.sdc --basis none \
	    --power "$(PNR_EXE) -no_init -exit -threads $(CHECK_THREADS) {script}" --work $(CHECKS_BUILD)/cases/idle_power \
	    --scope idle_case_tb/dut --busy-activity $$case/busy.vcd --idle-activity $$case/idle.vcd > $$log 2>&1; then \
	  cat $$log; echo "idle_power.py passed an idle window at 70% of the busy one's power"; exit 1; fi; \
	grep -q "FAULT idle standard-cell power is 70.4% of the workload's" $$log || { cat $$log; exit 1; }; \
	echo "idle_power.py failed tests/cases/checks_idle_power at 70.4% of the workload's power, as it must"; \
	log=$(CHECKS_BUILD)/cases/idle_power_mw.log; \
	if $(CHECK_PY) checks/idle_power.py --top idle_case --netlist $$case/design.v \
	    $(foreach lib,$(call check_libs,TT,LVT),--liberty $(lib)) --sdc $$case/idle_case.sdc --basis none \
	    --power "$(PNR_EXE) -no_init -exit -threads $(CHECK_THREADS) {script}" --work $(CHECKS_BUILD)/cases/idle_power_mw \
	    --scope idle_case_tb/dut --busy-activity $$case/busy.vcd --idle-activity $$case/idle.vcd \
	    --limit-pct 100 --limit-mw 0.0001 > $$log 2>&1; then \
	  cat $$log; echo "idle_power.py passed an idle window above its bound in mW"; exit 1; fi; \
	grep -q "FAULT idle standard-cell power is [0-9.]* mW, more than 0.0001 mW" $$log || { cat $$log; exit 1; }; \
	grep -q "FAULT .*% of the workload's" $$log && { cat $$log; echo "idle_power.py failed the share at 100%"; exit 1; }; \
	echo "idle_power.py failed tests/cases/checks_idle_power above a bound of 0.0001 mW, as it must"

# power of each window by level and group, from the cell tables that a top's idle check leaves in its
# work folder; run it after that check
check_breakdown_work = $(CHECKS_BUILD)/idle_power/$(call check_top_name,$1,$2)

define power_breakdown_rules
.PHONY: power-breakdown-$(call check_top_name,$1,$2)
power-breakdown-$(call check_top_name,$1,$2):
	$(CHECK_PY) checks/power_breakdown.py --work $(call check_breakdown_work,$1,$2) \
	  --name $(call check_name,gunwale_nmt,$1,$2) --rst $(call check_breakdown_work,$1,$2)/breakdown.rst
endef

$(call check_top_rules,power_breakdown_rules)

.PHONY: power-breakdown check-power_breakdown-case
power-breakdown: $(foreach rev,$(CHECK_REVS),power-breakdown-$(rev))

# a workload table whose cells sum to 2.96% less than its session's total
check-power_breakdown-case:
	@mkdir -p $(CHECKS_BUILD)/cases; log=$(CHECKS_BUILD)/cases/power_breakdown.log; case=tests/cases/checks_power_breakdown; \
	if $(CHECK_PY) checks/power_breakdown.py --work $$case > $$log 2>&1; then \
	  cat $$log; echo "power_breakdown.py passed a cell table 2.96% short of its session's total"; exit 1; fi; \
	grep -q "power_busy.tsv sums to 10.180 mW, 2.96% from the session's total of 10.490 mW, more than 0.5%" $$log \
	  || { cat $$log; exit 1; }; \
	echo "power_breakdown.py failed tests/cases/checks_power_breakdown on a table 2.96% short of its total, as it must"

# stage report on every routed layout: constraints, macros inside the core, supplies and legal placement
check_report_dir = $(if $(call eco_changes,$1,$2,$3),$(call eco_results_$3,$1,$2)/reports,$(FLOW_BUILD)/$1/reports-$2)
check_report_summary = $(call check_report_dir,$1,$2,$3)/6_final/summary.txt

define report_stage_rules
.PHONY: check-report_stage-$(call check_name,$1,$2,$3)
check-report_stage-$(call check_name,$1,$2,$3):
	@mkdir -p $(CHECKS_BUILD)/logs; log=$(CHECKS_BUILD)/logs/report_stage-$(call check_name,$1,$2,$3).log; \
	summary=$(call check_report_summary,$1,$2,$3); rm -f $$$$summary; \
	if $(MAKE) --no-print-directory report-$(call check_name,$1,$2,$3)-6_final > $$$$log 2>&1 \
	    && grep -q "^failures 0$$$$" $$$$summary; then \
	  echo "report_stage $(call check_name,$1,$2,$3) PASS"; \
	else \
	  echo "report_stage $(call check_name,$1,$2,$3) FAIL, see $$$$log"; \
	  grep -h "^failure " $$$$summary 2>/dev/null | sed 's/^failure /FAULT /'; exit 1; \
	fi
endef

$(call check_item_rules,report_stage_rules,$(CHECK_LEVEL_REVS) $(CHECK_ECO_LEVEL_REVS))

.PHONY: check-report_stage $(addprefix check-report_stage-,$(ECOS))
check-report_stage: $(call check_item_targets,report_stage,$(CHECK_LEVEL_REVS))
$(foreach eco,$(ECOS),$(eval check-report_stage-$(eco): $(call check_item_targets,report_stage,$(call eco_items,$(eco),$(CHECK_LEVEL_REVS)))))

# every check, each failing case first; a failed check is listed with its figures and faults
# the rev B pin comparison and its case have their rules with the hand-off views
CHECK_CASES := check-scan_flush-case check-reset_four_state-case check-vt_mix-case check-utilization-case \
	check-channels-case check-ir_share-case check-idle_power-case check-power_breakdown-case check-flat_timing-case \
	check-revb_pins-case check-handoff_views-case
CHECK_TARGETS := check-scan_flush check-reset_four_state check-reset_four_state-synth check-reset_four_state-layout \
	check-reset_four_state-bench \
	check-vt_mix check-utilization check-channels check-ir_share \
	check-flat_timing check-revb_pins check-idle_power power-breakdown check-report_stage
CHECK_ECO_TARGETS := $(foreach eco,$(ECOS),$(addsuffix -$(eco),$(CHECK_TARGETS)) check-reset_four_state-bench-$(eco))

.PHONY: checks checks-cases
checks-cases:
	@failed=0; for target in $(CHECK_CASES); do \
	  $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

checks:
	@mkdir -p $(CHECKS_BUILD)/logs; failed=0; \
	for target in $(CHECK_CASES) $(CHECK_TARGETS) $(CHECK_ECO_TARGETS); do \
	  start=$$(date +%s); log=$(CHECKS_BUILD)/logs/$$target.log; \
	  if $(MAKE) -k --no-print-directory $$target > $$log 2>&1; then \
	    echo "PASS $$target ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$target ($$(( $$(date +%s) - start )) s), see $$log"; \
	  fi; \
	  grep -h -E "^(FIGURE|FAULT)|(PASS|FAIL)( |:|$$)" $$log | grep -v "^make" | sed 's/^/    /' | head -20; \
	done; \
	echo "$$failed checks failed"; test $$failed -eq 0
