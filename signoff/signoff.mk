# sign-off runs, each in an output folder of its own
SIGNOFF_RUNS := build/signoff-runs
SIGNOFF_CORES ?= 4

# names are LEVEL or LEVEL-VARIANT, as sign-off names the runs
signoff_config = signoff/$(firstword $(subst -, ,$1)).toml
signoff_variant = $(if $(findstring -,$1),-D variant=$(lastword $(subst -, ,$1)))
signoff_run = signoff run $(call signoff_config,$1) $(call signoff_variant,$1) -j $(SIGNOFF_CORES)

signoff-design-%:
	$(call signoff_run,$*) --only lock,design --out $(SIGNOFF_RUNS)/$*-design

signoff-bench-%:
	$(call signoff_run,$*) --only lock,design,bench --out $(SIGNOFF_RUNS)/$*-bench

signoff-mutants-%:
	$(call signoff_run,$*) --only mutants --out $(SIGNOFF_RUNS)/$*-mutants

signoff-coverage-%:
	$(call signoff_run,$*) --only coverage --out $(SIGNOFF_RUNS)/$*-coverage

signoff-full-%:
	$(call signoff_run,$*) --out $(SIGNOFF_RUNS)/$*-full

# early runs: the bank on its placed DEF, the other levels on their synthesized netlists
early_input_nmt_bank = $(FLOW_BUILD)/nmt_bank/reports-base/3_3_place_gp/3_3_place_gp.def
early_input_nmt_msg_engine = $(FLOW_BUILD)/nmt_msg_engine/synth/netlist.v
early_input_gunwale_nmt = $(FLOW_BUILD)/gunwale_nmt/synth/netlist.v

signoff-early-nmt_msg_engine signoff-early-nmt_msg_engine-revb: $(early_input_nmt_msg_engine)
signoff-early-gunwale_nmt signoff-early-gunwale_nmt-revb: $(early_input_gunwale_nmt)

signoff-early-%:
	$(call signoff_run,$*) --early $(early_input_$(firstword $(subst -, ,$*))) --out $(SIGNOFF_RUNS)/$*-early

# In CI the mutants and coverage of a level run once its bench check has passed, whatever the design check found.
bench_passed = python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["bench"]["status"] not in ("pass", "open"))'

ci-mutants-%:
	@$(bench_passed) $(SIGNOFF_RUNS)/$*-bench/report.json || (echo "not run: the bench check of $* has not passed"; exit 1)
	$(MAKE) --no-print-directory signoff-mutants-$*

ci-coverage-%:
	@$(bench_passed) $(SIGNOFF_RUNS)/$*-bench/report.json || (echo "not run: the bench check of $* has not passed"; exit 1)
	$(MAKE) --no-print-directory signoff-coverage-$*

# The coverage runs go side by side, since each spends most of its time compiling one large file of
# its bench on a single core.
.PHONY: ci-coverage
ci-coverage:
	$(MAKE) --no-print-directory --output-sync=target -k -j 3 ci-coverage-nmt_bank ci-coverage-nmt_msg_engine ci-coverage-gunwale_nmt

# the reference model's own test
.PHONY: check-model
check-model:
	python3 model/test_gunwale_model.py

# continuous integration: each step with the step that must pass before it; ci-flow places the bank,
# holds it to the floorplan and scan plan and proves its netlist against the RTL
CI_OUT := build/ci
CI_STEPS := \
	check-model: \
	tb-fabric-reset: \
	signoff-bench-nmt_bank: \
	signoff-bench-nmt_msg_engine: \
	signoff-bench-gunwale_nmt: \
	signoff-design-nmt_msg_engine-revb: \
	signoff-design-gunwale_nmt-revb: \
	ci-mutants-nmt_bank: \
	ci-mutants-nmt_msg_engine: \
	ci-mutants-gunwale_nmt: \
	ci-coverage: \
	ci-flow: \
	signoff-early-nmt_bank:ci-flow \
	signoff-early-nmt_msg_engine: \
	signoff-early-gunwale_nmt:

# A failed step is listed with the end of its log, and a step whose prerequisite failed counts as failed.
.PHONY: ci
ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT) $(FLOW_BUILD); \
	passed=0; failed=0; \
	for entry in $(CI_STEPS); do \
	  step=$${entry%%:*}; after=$${entry#*:}; \
	  if [ -n "$$after" ] && [ ! -e $(CI_OUT)/$$after.pass ]; then \
	    echo "FAIL $$step: not run, since $$after failed"; failed=$$((failed + 1)); continue; \
	  fi; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
	    touch $(CI_OUT)/$$step.pass; passed=$$((passed + 1)); \
	    echo "PASS $$step ($$(( $$(date +%s) - start )) s) $$(grep -h '^SIGNOFF ' $(CI_OUT)/$$step.log | tail -n 1)"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$step ($$(( $$(date +%s) - start )) s), the end of $(CI_OUT)/$$step.log:"; \
	    tail -n 25 $(CI_OUT)/$$step.log | sed 's/^/    /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
