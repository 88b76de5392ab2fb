# top-level testbench in Verilator, the way sign-off runs it
TB_TOP_BUILD := build/tb_top
TB_TOP_SIM := $(TB_TOP_BUILD)/obj/gunwale_nmt_tb
TB_TOP_RTL = $(shell python3 flow/design.py gunwale_nmt files) tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v tb/models/icg_asap7.v
TB_TOP_FILES := tb/top/nmt_tb_pkg.sv tb/top/gunwale_nmt_tb.sv
TB_TOP_DEPS := $(TB_TOP_FILES) tb/top/gunwale_nmt_tb_tests.svh tb/top/gunwale_nmt_tb_cases.svh
TB_TOP_RUNS := workload random,seed=1 random,seed=2 random,seed=3 directed reset_core reset_domains registers ordering reset_idle protocol_cases register_cases reset_edges link_credits
TB_TOP_PERIOD := 0.909

$(TB_TOP_SIM): $(TB_TOP_DEPS) tb/top/bench.mk $$(TB_TOP_RTL)
	@mkdir -p $(TB_TOP_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -j 4 \
	  --Mdir $(TB_TOP_BUILD)/obj --top gunwale_nmt_tb -o gunwale_nmt_tb $(TB_TOP_RTL) $(TB_TOP_FILES) \
	  > $(TB_TOP_BUILD)/verilate.log 2>&1 || (tail -20 $(TB_TOP_BUILD)/verilate.log; exit 1)

# one log per run; a run passes when its last line is BENCH PASS
.PHONY: tb-top tb-top-build
tb-top-build: $(TB_TOP_SIM)

tb-top: $(TB_TOP_SIM) tests/cases/top_directed.hex
	@failed=0; for run in $(TB_TOP_RUNS); do \
	  args="+test=$$(echo $$run | sed 's/,/ +/g')"; \
	  start=$$(date +%s.%N); \
	  $(TB_TOP_SIM) $$args +period_ns=$(TB_TOP_PERIOD) > $(TB_TOP_BUILD)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(TB_TOP_BUILD)/$$run.log | tail -1); \
	  printf '%-16s %6.2f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$last"; \
	  if [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done; exit $$failed

tests/cases/top_directed.hex: model/gunwale_model.py model/top_cases.py
	python3 model/test_gunwale_model.py
	python3 model/top_cases.py $@

# the register slave and core registers alone, with a fabric reset that cuts a core-register access
# and reaches the slave's registers at different times
TB_FABRIC_RESET_BUILD := build/tb_fabric_reset
TB_FABRIC_RESET_FILES := rtl/common/nmt_pkg.sv rtl/common/nmt_clock_gate.sv rtl/common/nmt_sync2.sv \
	rtl/top/nmt_ahb_slave.sv rtl/top/nmt_core_regs.sv tb/models/icg_asap7.v tb/top/nmt_fabric_reset_tb.sv
TB_FABRIC_RESET_RUN = $(subst {top},nmt_fabric_reset_tb,$(subst {files},$(abspath $(TB_FABRIC_RESET_BUILD))/files.f,$(CHECK_SIM_RUN)))

.PHONY: tb-fabric-reset
tb-fabric-reset:
	@mkdir -p $(TB_FABRIC_RESET_BUILD)
	@printf '%s\n' $(abspath $(TB_FABRIC_RESET_FILES)) > $(TB_FABRIC_RESET_BUILD)/files.f
	@log=$(TB_FABRIC_RESET_BUILD)/simulation.log; \
	( cd $(TB_FABRIC_RESET_BUILD) && $(TB_FABRIC_RESET_RUN) ) > $$log 2>&1; status=$$?; \
	grep -E '^(ERROR|BENCH)|FAIL$$|cases,' $$log; \
	last=$$(tail -n 1 $$log); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	  echo "tb-fabric-reset FAIL: exit status $$status, last line '$$last', see $$log"; exit 1; \
	fi; \
	echo "tb-fabric-reset passed, see $$log"
