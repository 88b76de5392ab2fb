# hand-off to chip integration, from the routed databases of every level and revision
#   make handoff                      GDS, LEF, Liberty (SS, TT, FF), netlists, SPEF (SS, TT, FF), SDC by mode and pin orders of every level, each set checked
#   make check-revb_pins              rev B top's pins and banks against rev A's, from their DEF, LEF abstracts and GDS
#   make check-revb_pins-ECO          the same on the tops of an open ECO
#   make check-revb_pins-case         the pin comparison on a rev B with moved, swapped and lost pins, which must fail
#   make check-handoff_views-case     the view check on a broken view set, which must fail
HANDOFF_OUT ?= build/handoff
# the routed layouts, with {level} and {rev} filled in; a copy of them elsewhere can stand in
HANDOFF_RESULTS ?= $(FLOW_BUILD)/{level}/results/asap7/{level}/{rev}
HANDOFF_LEVEL_REVS := nmt_bank-base nmt_msg_engine-base nmt_msg_engine-revb gunwale_nmt-base gunwale_nmt-revb
# The levels that an ECO changed are handed off from its layouts, as LEVEL-REV-ECO, and the others
# from the release's; HANDOFF_ECO names the ECO, and is empty while none is open.
HANDOFF_ECO ?=
HANDOFF_SETS := $(foreach item,$(HANDOFF_LEVEL_REVS),$(or $(call eco_items,$(HANDOFF_ECO),$(item)),$(item)))
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 3
HANDOFF_PY ?= python3
HANDOFF_RULES ?= $(ASAP7_DIR)/rcx_patterns.rules
HANDOFF_LYT ?= $(ASAP7_DIR)/KLayout/asap7.lyt

# $1 level, $2 revision, and last the ECO or none; a set is named as make signoff names its run
handoff_results = $(if $(call eco_changes,$1,$2,$3),$(call eco_results_$3,$1,$2),$(subst {level},$1,$(subst {rev},$2,$(HANDOFF_RESULTS))))
handoff_dir = $(HANDOFF_OUT)/$(call layout_name,$1,$2,$3)
handoff_logs = $(HANDOFF_OUT)/logs/$(call layout_name,$1,$2,$3)
handoff_level = $(firstword $(subst -, ,$1))
handoff_part = $(word $1,$(subst -, ,$2))
handoff_set_dir = $(call handoff_dir,$(call handoff_part,1,$1),$(call handoff_part,2,$1),$(call handoff_part,3,$1))

# the top is timed with its blocks' own hand-off views, of the same ECO where it changed them
handoff_blocks = $(if $(filter gunwale_nmt,$1),$(foreach item,nmt_bank-base nmt_msg_engine-$2,$(or $(call eco_items,$3,$(item)),$(item))))

# libraries of one corner: both Vt flavors, the register files, and the blocks' views
HANDOFF_KIT_CORNER_ss := SS
HANDOFF_KIT_CORNER_tt := TT
HANDOFF_KIT_CORNER_ff := FF
handoff_cell_libs = $(foreach flavor,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(firstword $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_$(HANDOFF_KIT_CORNER_$1)_nldm_2*.lib*)))))
handoff_libs = $(call handoff_cell_libs,$3) $(foreach macro,$(LEVEL_MACROS_$1),$(ASAP7_LIB_DIR)/$(macro).lib) \
	$(foreach set,$(call handoff_blocks,$1,$2,$4),$(call handoff_set_dir,$(set))/$(call handoff_level,$(set))_$3.lib)

handoff_abstract_files = $(foreach file,$1.lef $1.v $1_power.v $(foreach edge,west north south east,$1_pins_$(edge).csv), \
	$(call handoff_dir,$1,$2,$3)/$(file))
handoff_corner_files = $(call handoff_dir,$1,$2,$4)/$1_$3.lib $(call handoff_dir,$1,$2,$4)/$1_$3.spef

# one session of the place-and-route program; a failed one leaves none of its files behind
# $1 level, $2 revision, $3 script, $4 log name, $5 its files, $6 settings, $7 ECO or none
handoff_session = mkdir -p $(call handoff_dir,$1,$2,$7) $(call handoff_logs,$1,$2,$7) && \
	HANDOFF_DB=$(call handoff_results,$1,$2,$7)/6_final.odb HANDOFF_OUT=$(call handoff_dir,$1,$2,$7) \
	HANDOFF_WORK=$(call handoff_logs,$1,$2,$7) $6 \
	$(PNR_EXE) -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff_$3.tcl > $(call handoff_logs,$1,$2,$7)/$4.log 2>&1 \
	|| (tail -20 $(call handoff_logs,$1,$2,$7)/$4.log; rm -f $5; echo "hand-off: $(call layout_name,$1,$2,$7) $4 failed"; exit 1)

# $1 level, $2 revision, $3 ECO or none
define handoff_rules
$(call handoff_dir,$1,$2,$3)/$1.gds: $(call handoff_results,$1,$2,$3)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_abstract_files,$1,$2,$3) &: $(call handoff_results,$1,$2,$3)/6_final.odb flow/handoff_abstract.tcl
	$$(call handoff_session,$1,$2,abstract,abstract,$(call handoff_abstract_files,$1,$2,$3),,$3)
endef

# $1 level, $2 revision, $3 corner, $4 ECO or none
define handoff_corner_rules
$(call handoff_corner_files,$1,$2,$3,$4) &: $(call handoff_results,$1,$2,$4)/6_final.odb constraints/$1.sdc flow/handoff_corner.tcl \
	$(call handoff_libs,$1,$2,$3,$4)
	$$(call handoff_session,$1,$2,corner,corner_$3,$(call handoff_corner_files,$1,$2,$3,$4),$$(HANDOFF_SETTINGS),$4)

$(call handoff_corner_files,$1,$2,$3,$4): private HANDOFF_SETTINGS = HANDOFF_CORNER=$3 HANDOFF_LIBS="$(call handoff_libs,$1,$2,$3,$4)" \
	HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_SDC=constraints/$1.sdc
endef

# $1 level, $2 revision, $3 mode, $4 ECO or none; the port budgets count from the tree on the slow corner's parasitics
define handoff_mode_rules
$(call handoff_dir,$1,$2,$4)/$1_$3.sdc: $(call handoff_results,$1,$2,$4)/6_final.odb constraints/$1.sdc flow/handoff_mode.tcl \
	$(call handoff_dir,$1,$2,$4)/$1_ss.spef $(call handoff_libs,$1,$2,ss,$4)
	$$(call handoff_session,$1,$2,mode,mode_$3,$$@,$$(HANDOFF_SETTINGS),$4)

$(call handoff_dir,$1,$2,$4)/$1_$3.sdc: private HANDOFF_SETTINGS = HANDOFF_MODE=$3 HANDOFF_LIBS="$(call handoff_libs,$1,$2,ss,$4)" \
	HANDOFF_SPEF=$(call handoff_dir,$1,$2,$4)/$1_ss.spef HANDOFF_SDC=constraints/$1.sdc
endef

# every view of a set held to the routed DEF, the GDS and each other
handoff_views = $(call handoff_dir,$1,$2,$3)/$1.gds $(call handoff_abstract_files,$1,$2,$3) \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner_files,$1,$2,$(corner),$3)) \
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_dir,$1,$2,$3)/$1_$(mode).sdc)
handoff_block_gds = $(foreach set,$(call handoff_blocks,$1,$2,$3),$(call handoff_set_dir,$(set))/$(call handoff_level,$(set)).gds)
handoff_check = $(HANDOFF_PY) flow/handoff_check.py --name $1 --label $(call layout_name,$1,$2,$3) \
	--def $(call handoff_results,$1,$2,$3)/6_final.def \
	--lef $(call handoff_dir,$1,$2,$3)/$1.lef --gds $(call handoff_dir,$1,$2,$3)/$1.gds --lyt $(HANDOFF_LYT) \
	--netlist $(call handoff_dir,$1,$2,$3)/$1.v --power-netlist $(call handoff_dir,$1,$2,$3)/$1_power.v \
	$(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner)=$(call handoff_dir,$1,$2,$3)/$1_$(corner).lib \
	  --spef $(corner)=$(call handoff_dir,$1,$2,$3)/$1_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(call handoff_dir,$1,$2,$3)/$1_$(mode).sdc) \
	$(foreach edge,west north south east,--pins $(edge)=$(call handoff_dir,$1,$2,$3)/$1_pins_$(edge).csv) \
	$(foreach lib,$(call handoff_libs,$1,$2,ss,$3),--cell-liberty $(lib)) \
	$(foreach set,$(call handoff_blocks,$1,$2,$3),--block $(call handoff_level,$(set))=$(call handoff_set_dir,$(set))/$(call handoff_level,$(set)).gds)

# $1 level, $2 revision, $3 ECO or none
define handoff_check_rules
$(call handoff_logs,$1,$2,$3)/views_check.log: $(call handoff_views,$1,$2,$3) $(call handoff_block_gds,$1,$2,$3) \
	$(call handoff_results,$1,$2,$3)/6_final.def flow/handoff_check.py flow/handoff_layout.py
	@mkdir -p $$(@D)
	@$(call handoff_check,$1,$2,$3) > $$@.running 2>&1; status=$$$$?; \
	grep -E "^(FAULT|note|HANDOFF)" $$@.running; \
	if [ $$$$status -ne 0 ]; then mv $$@.running $$@.failed; echo "see $$@.failed"; exit 1; fi; \
	mv $$@.running $$@
endef

# rules for the release's sets and every ECO's, so that each ECO's tops can be compared as the release's
HANDOFF_RULE_SETS := $(HANDOFF_LEVEL_REVS) $(foreach eco,$(ECOS),$(call eco_items,$(eco),$(HANDOFF_LEVEL_REVS)))
$(foreach set,$(HANDOFF_RULE_SETS),$(eval $(call handoff_rules,$(call handoff_part,1,$(set)),$(call handoff_part,2,$(set)),$(call handoff_part,3,$(set)))))
$(foreach set,$(HANDOFF_RULE_SETS),$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call handoff_corner_rules,$(call handoff_part,1,$(set)),$(call handoff_part,2,$(set)),$(corner),$(call handoff_part,3,$(set))))))
$(foreach set,$(HANDOFF_RULE_SETS),$(foreach mode,$(HANDOFF_MODES), \
	$(eval $(call handoff_mode_rules,$(call handoff_part,1,$(set)),$(call handoff_part,2,$(set)),$(mode),$(call handoff_part,3,$(set))))))
$(foreach set,$(HANDOFF_RULE_SETS),$(eval $(call handoff_check_rules,$(call handoff_part,1,$(set)),$(call handoff_part,2,$(set)),$(call handoff_part,3,$(set)))))

handoff_set_names = $(foreach set,$1,$(notdir $(call handoff_set_dir,$(set))))

.PHONY: handoff
handoff: $(foreach set,$(HANDOFF_SETS),$(call handoff_logs,$(call handoff_part,1,$(set)),$(call handoff_part,2,$(set)),$(call handoff_part,3,$(set)))/views_check.log)
	@echo "hand-off views of $(call handoff_set_names,$(HANDOFF_SETS)) in $(HANDOFF_OUT), every set checked"

# a view set with one fault for each part of the check, and one with a view missing
HANDOFF_CASE := tests/cases/handoff_views
handoff_case_check = $(HANDOFF_PY) flow/handoff_check.py --name case_top --label case --def $(HANDOFF_CASE)/case_top.def \
	--lef $(HANDOFF_CASE)/case_top.lef --gds $(HANDOFF_CASE)/case_top.gds.txt --lyt $(HANDOFF_LYT) \
	--netlist $(HANDOFF_CASE)/case_top.v --power-netlist $(HANDOFF_CASE)/case_top_power.v \
	--liberty ss=$(HANDOFF_CASE)/case_top_ss.lib --spef ss=$(HANDOFF_CASE)/$1 --sdc func=$(HANDOFF_CASE)/case_top_func.sdc \
	$(foreach edge,west north south east,--pins $(edge)=$(HANDOFF_CASE)/case_top_pins_$(edge).csv) \
	$(foreach lib,$(call handoff_cell_libs,ss) $(HANDOFF_CASE)/case_part.lib,--cell-liberty $(lib)) \
	--block case_part=$(HANDOFF_CASE)/case_part.gds.txt

.PHONY: check-handoff_views-case
check-handoff_views-case:
	@mkdir -p $(HANDOFF_OUT)/cases; log=$(HANDOFF_OUT)/cases/handoff_views.log; \
	if $(call handoff_case_check,case_top_ss.spef) > $$log 2>&1; then \
	  cat $$log; echo "handoff_check.py passed $(HANDOFF_CASE), whose views are faulty"; exit 1; fi; \
	for fault in "the LEF's size (0 0 10 8.5) is not the DEF's die" "1 LEF pins differ from the DEF in use, layer or rectangle, such as y" \
	    "1 LEF pins have rectangles that the GDS lacks, such as y" "1 LEF pins have no label in the GDS, such as y" \
	    "the DEF routes on M3, which the LEF does not obstruct" "north edge: the orders do not count 1 to 2" \
	    "the pin orders lack 1 (b) signal pins" "cell case_part in the GDS differs" \
	    "ss: the Liberty view lacks 1 (b) ports" "ss: the SPEF lacks a D_NET for 1 (b) loaded nets" \
	    "func: the SDC runs source (line 1)"; do \
	  grep -q -F "FAULT $$fault" $$log || { cat $$log; echo "handoff_check.py missed: $$fault"; exit 1; }; \
	done; \
	if $(call handoff_case_check,case_top_tt.spef) > $$log 2>&1; then \
	  cat $$log; echo "handoff_check.py passed without the SPEF view"; exit 1; fi; \
	grep -q "HANDOFF VIEWS FAIL case: cannot check, .*case_top_tt.spef is missing" $$log || { cat $$log; exit 1; }; \
	echo "handoff_check.py failed $(HANDOFF_CASE) on each faulty view and on a missing one, as it must"

# rev B pin comparison of the routed tops, from their DEF, the hand-off's LEF abstracts and their GDS;
# $3 and $4 are the two layouts' paths without suffix, $8 the GDS suffix
pins_revb = $(HANDOFF_PY) flow/pins_revb.py --name $1 --bank $2 --base-def $3.def --revb-def $4.def \
	--base-lef $5 --revb-lef $6 --base-gds $3$8 --revb-gds $4$8 --bank-gds $7 --lyt $(HANDOFF_LYT)

# $1 ECO or none
define revb_pins_rules
.PHONY: check-revb_pins$(if $1,-$1)
check-revb_pins$(if $1,-$1): $(call handoff_dir,gunwale_nmt,base,$1)/gunwale_nmt.lef $(call handoff_dir,gunwale_nmt,revb,$1)/gunwale_nmt.lef
	@mkdir -p $(HANDOFF_OUT)/logs; log=$(HANDOFF_OUT)/logs/revb_pins$(if $1,-$1).log; \
	$(call pins_revb,gunwale_nmt,nmt_bank,$(call handoff_results,gunwale_nmt,base,$1)/6_final, \
	  $(call handoff_results,gunwale_nmt,revb,$1)/6_final,$(call handoff_dir,gunwale_nmt,base,$1)/gunwale_nmt.lef, \
	  $(call handoff_dir,gunwale_nmt,revb,$1)/gunwale_nmt.lef,$(call handoff_results,nmt_bank,base,$1)/6_final.gds,.gds) \
	  > $$$$log 2>&1; \
	status=$$$$?; cat $$$$log; exit $$$$status
endef

$(foreach eco,release $(ECOS),$(eval $(call revb_pins_rules,$(filter-out release,$(eco)))))

.PHONY: check-revb_pins-case

# a west pin moved, a north pair swapped, a south pin lost, and the bank moved with a changed cell
check-revb_pins-case:
	@mkdir -p $(HANDOFF_OUT)/cases; log=$(HANDOFF_OUT)/cases/revb_pins.log; case=tests/cases/checks_revb_pins; \
	if $(call pins_revb,case_tile,case_bank,$$case/base,$$case/revb,$$case/base.lef,$$case/revb.lef,$$case/bank.gds.txt,.gds.txt) \
	    > $$log 2>&1; then \
	  cat $$log; echo "pins_revb.py passed $$case, whose rev B moves, swaps and loses pins"; exit 1; fi; \
	for fault in "west DEF: 1 of 2 pins moved, w1" "west LEF: 1 of 2 pins moved, w1" \
	    "north DEF: order differs from place 2, n1 in rev A and n2 in rev B" "north LEF: order differs from place 2" \
	    "pins DEF: 1 lost, s1" "pins LEF: 1 lost, s1" "banks DEF: u_bank0 at (1 1) N in rev A, (2 1) N in rev B" \
	    "banks GDS: case_bank at (1 1 5 4) N in rev A only" "bank GDS: the rev B top's case_bank differs"; do \
	  grep -q -F "FAULT $$fault" $$log || { cat $$log; echo "pins_revb.py missed: $$fault"; exit 1; }; \
	done; \
	grep -q "^REV B PINS FAIL: 9 faults" $$log || { cat $$log; exit 1; }; \
	echo "pins_revb.py failed $$case on the moved, swapped and lost pins and the moved bank, as it must"
