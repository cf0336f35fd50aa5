# Simulator commands

VERILATOR ?= verilator
POPPY ?= poppy
SIM_BUILD ?= build/sim
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 7.518
SIM_TESTS ?= workload idle one_site multicast link_errors skew overflow sizes registers steps resets lane_stress
SIM_TOP := concentrator_tb

# Design, model and bench, package first
SIM_PACKAGE ?= rtl/common/okanagan_pkg.sv
SIM_PACKAGES ?= $(SIM_PACKAGE) $(filter-out $(SIM_PACKAGE),$(sort $(wildcard rtl/*/*_pkg.sv)))
SIM_RTL ?= $(SIM_PACKAGES) $(filter-out $(SIM_PACKAGES),$(sort $(wildcard rtl/common/*.sv)) \
	$(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv)))
SIM_BENCH ?= model/csi2_pkg.sv model/okanagan_model_pkg.sv tb/concentrator_if.sv tb/bench_pkg.sv tb/concentrator_tb.sv
SIM_FILES = $(SIM_RTL) $(SIM_BENCH)

# Kit models of the SRAM macros and of the cells that the wrappers instantiate
SIM_PDK ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_SRAM_MODELS ?= $(addprefix $(SIM_PDK)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
# Verilator cannot read the kit's cell primitives, so the clock gate cell has a model of its own
SIM_CELL_MODELS ?= tb/cells/sg13g2_slgcp_1.sv
SIM_LIBS = $(addprefix -v ,$(SIM_SRAM_MODELS) $(SIM_CELL_MODELS))

VERILATOR_FLAGS ?= --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(SIM_TOP) \
	-j $(SIM_THREADS) -O2 --x-assign unique --x-initial unique
POPPY_FLAGS ?= --top $(SIM_TOP) --build-threads $(SIM_THREADS)

.PHONY: sim sim-all sim-poppy sim-all-poppy sim-build

# Verilator build, one binary for every run
$(SIM_BUILD)/verilator/V$(SIM_TOP): $(SIM_FILES)
	@mkdir -p $(SIM_BUILD)/verilator
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(SIM_BUILD)/verilator $(SIM_LIBS) $(SIM_FILES) > $(SIM_BUILD)/verilator/build.log 2>&1 \
		|| { tail -n 40 $(SIM_BUILD)/verilator/build.log; exit 1; }

sim-build: $(SIM_BUILD)/verilator/V$(SIM_TOP)

# One run: make sim TEST=workload
sim: $(SIM_BUILD)/verilator/V$(SIM_TOP)
	@mkdir -p $(SIM_BUILD)/logs
	$(SIM_BUILD)/verilator/V$(SIM_TOP) +test=$(TEST) +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/logs/$(TEST).log 2>&1; \
		grep -E '^(ERROR|FIGURE|BENCH)' $(SIM_BUILD)/logs/$(TEST).log | tail -n 5; \
		grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/logs/$(TEST).log | tail -n 1 | grep -q '^BENCH PASS'

sim-all: $(SIM_BUILD)/verilator/V$(SIM_TOP)
	@mkdir -p $(SIM_BUILD)/logs
	@failed=0; for test in $(SIM_TESTS); do \
		start=$$(date +%s.%N); \
		$(SIM_BUILD)/verilator/V$(SIM_TOP) +test=$$test +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/logs/$$test.log 2>&1; \
		end=$$(date +%s.%N); \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/logs/$$test.log | tail -n 1); \
		printf '%-12s %6.1f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$result"; \
		echo "$$result" | grep -q '^BENCH PASS' || failed=1; \
	done; exit $$failed

# Four-state runs in the second simulator
sim-poppy:
	@mkdir -p $(SIM_BUILD)/logs
	$(POPPY) sim $(POPPY_FLAGS) $(SIM_LIBS) $(SIM_FILES) +test=$(TEST) +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/logs/$(TEST).poppy.log 2>&1; \
		grep -E '^(ERROR|FIGURE|BENCH)' $(SIM_BUILD)/logs/$(TEST).poppy.log | tail -n 5; \
		grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/logs/$(TEST).poppy.log | tail -n 1 | grep -q '^BENCH PASS'

sim-all-poppy:
	@mkdir -p $(SIM_BUILD)/logs
	@failed=0; for test in $(SIM_TESTS); do \
		start=$$(date +%s.%N); \
		$(POPPY) sim $(POPPY_FLAGS) $(SIM_LIBS) $(SIM_FILES) +test=$$test +period_ns=$(SIM_PERIOD_NS) \
			> $(SIM_BUILD)/logs/$$test.poppy.log 2>&1; \
		end=$$(date +%s.%N); \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/logs/$$test.poppy.log | tail -n 1); \
		printf '%-12s %6.1f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$result"; \
		echo "$$result" | grep -q '^BENCH PASS' || failed=1; \
	done; exit $$failed

# Lane bench: the partition alone, with its own runs
SIM_LANE_TOP := stats_lane_tb
SIM_LANE_TESTS ?= histogram control arming read_timing read_gap
SIM_LANE_RTL ?= $(SIM_PACKAGE) $(filter-out $(SIM_PACKAGE),$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/lane/*.sv))
SIM_LANE_BENCH ?= model/csi2_pkg.sv model/okanagan_model_pkg.sv tb/lane/stats_lane_tb.sv
SIM_LANE_FILES = $(SIM_LANE_RTL) $(SIM_LANE_BENCH)
SIM_LANE_LIBS = $(addprefix -v ,$(SIM_PDK)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SIM_PDK)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SIM_CELL_MODELS))

.PHONY: sim-lane sim-lane-poppy

$(SIM_BUILD)/lane/V$(SIM_LANE_TOP): $(SIM_LANE_FILES)
	@mkdir -p $(SIM_BUILD)/lane
	$(VERILATOR) $(subst --top-module $(SIM_TOP),--top-module $(SIM_LANE_TOP),$(VERILATOR_FLAGS)) -Mdir $(SIM_BUILD)/lane \
		$(SIM_LANE_LIBS) $(SIM_LANE_FILES) > $(SIM_BUILD)/lane/build.log 2>&1 \
		|| { tail -n 40 $(SIM_BUILD)/lane/build.log; exit 1; }

sim-lane: $(SIM_BUILD)/lane/V$(SIM_LANE_TOP)
	@mkdir -p $(SIM_BUILD)/logs
	@failed=0; for test in $(SIM_LANE_TESTS); do \
		start=$$(date +%s.%N); \
		$(SIM_BUILD)/lane/V$(SIM_LANE_TOP) +test=$$test +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/logs/lane_$$test.log 2>&1; \
		end=$$(date +%s.%N); \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/logs/lane_$$test.log | tail -n 1); \
		printf 'lane %-12s %6.1f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$result"; \
		echo "$$result" | grep -q '^BENCH PASS' || failed=1; \
	done; exit $$failed

sim-lane-poppy:
	@mkdir -p $(SIM_BUILD)/logs
	@failed=0; for test in $(SIM_LANE_TESTS); do \
		start=$$(date +%s.%N); \
		$(POPPY) sim --top $(SIM_LANE_TOP) --build-threads $(SIM_THREADS) $(SIM_LANE_LIBS) $(SIM_LANE_FILES) \
			+test=$$test +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/logs/lane_$$test.poppy.log 2>&1; \
		end=$$(date +%s.%N); \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/logs/lane_$$test.poppy.log | tail -n 1); \
		printf 'lane %-12s %6.1f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$result"; \
		echo "$$result" | grep -q '^BENCH PASS' || failed=1; \
	done; exit $$failed

# Lane bench against a column check that counts one more group after a command, patched into a
# copy of the lane: the control run must end in the abort sweep's failure
SIM_ABORT_CASE ?= tests/cases/abort/column_sum_late_cancel.patch
SIM_ABORT_BUILD = $(SIM_BUILD)/abort_case
SIM_ABORT_FILES = $(SIM_PACKAGE) $(filter-out $(SIM_PACKAGE),$(sort $(wildcard rtl/common/*.sv))) \
	$(patsubst rtl/lane/%,$(SIM_ABORT_BUILD)/rtl/lane/%,$(sort $(wildcard rtl/lane/*.sv))) $(SIM_LANE_BENCH)

.PHONY: sim-lane-abort-case

sim-lane-abort-case:
	@rm -rf $(SIM_ABORT_BUILD)
	@mkdir -p $(SIM_ABORT_BUILD)/rtl
	@cp -r rtl/lane $(SIM_ABORT_BUILD)/rtl/
	@patch -s -p1 -d $(SIM_ABORT_BUILD) < $(SIM_ABORT_CASE)
	@echo "abort case: $(SIM_ABORT_CASE) applied to a copy of the lane"
	@$(VERILATOR) $(subst --top-module $(SIM_TOP),--top-module $(SIM_LANE_TOP),$(VERILATOR_FLAGS)) -Mdir $(SIM_ABORT_BUILD)/obj \
		$(SIM_LANE_LIBS) $(SIM_ABORT_FILES) > $(SIM_ABORT_BUILD)/build.log 2>&1 \
		|| { tail -n 40 $(SIM_ABORT_BUILD)/build.log; exit 1; }
	@echo "abort case: running the control test"
	@$(SIM_ABORT_BUILD)/obj/V$(SIM_LANE_TOP) +test=control +period_ns=$(SIM_PERIOD_NS) > $(SIM_ABORT_BUILD)/lane_control.log 2>&1; \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_ABORT_BUILD)/lane_control.log | tail -n 1); \
		first=$$(grep -m 1 '^ERROR' $(SIM_ABORT_BUILD)/lane_control.log); \
		echo "abort case: $$result"; \
		echo "abort case: first error: $$first"; \
		echo "$$result" | grep -q '^BENCH FAIL' && echo "$$first" | grep -qE ': delay [0-9]+: fail count [0-9]+, expected [0-9]+' \
			|| { echo "abort case: the control run did not fail in the abort sweep"; exit 1; }; \
		echo "abort case: the control run fails in the abort sweep, as it must"

# Testbench runs with the root gate checks bound into every lane and site, in a build of their own.
# SIM_GATE_RTL_DIR points the build at a copy of rtl/, and SIM_GATE_TESTS picks the runs.
SIM_GATE_BUILD ?= $(SIM_BUILD)/gate_rule
SIM_GATE_RTL_DIR ?= rtl
SIM_GATE_TESTS ?= $(SIM_TESTS)
SIM_GATE_CHECKS ?= tb/checks/lane_gate_check.sv tb/checks/site_gate_check.sv tb/checks/gate_rule.sv
SIM_GATE_FILES = $(patsubst rtl/%,$(SIM_GATE_RTL_DIR)/%,$(SIM_RTL)) $(SIM_BENCH) $(SIM_GATE_CHECKS)

.PHONY: sim-gate-rule

$(SIM_GATE_BUILD)/V$(SIM_TOP): $(SIM_GATE_FILES)
	@mkdir -p $(SIM_GATE_BUILD)
	@echo "gate rule: building the bench with the checks from $(SIM_GATE_RTL_DIR)"
	@$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(SIM_GATE_BUILD)/obj $(SIM_LIBS) $(SIM_GATE_FILES) > $(SIM_GATE_BUILD)/build.log 2>&1 \
		|| { tail -n 40 $(SIM_GATE_BUILD)/build.log; exit 1; }
	@cp $(SIM_GATE_BUILD)/obj/V$(SIM_TOP) $@

# A run passes with BENCH PASS and no message of the checks
sim-gate-rule: $(SIM_GATE_BUILD)/V$(SIM_TOP)
	@mkdir -p $(SIM_GATE_BUILD)/logs
	@failed=0; for test in $(SIM_GATE_TESTS); do \
		start=$$(date +%s.%N); \
		$(SIM_GATE_BUILD)/V$(SIM_TOP) +test=$$test +period_ns=$(SIM_PERIOD_NS) > $(SIM_GATE_BUILD)/logs/$$test.log 2>&1; \
		end=$$(date +%s.%N); \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_GATE_BUILD)/logs/$$test.log | tail -n 1); \
		first=$$(grep -m 1 'gate rule: .*\(held open\|closed\)' $(SIM_GATE_BUILD)/logs/$$test.log); \
		printf 'gate rule: %-12s %6.1f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$${result:-no result}"; \
		if [ -n "$$first" ]; then echo "$$first"; failed=1; fi; \
		echo "$$result" | grep -q '^BENCH PASS' || failed=1; \
	done; exit $$failed
