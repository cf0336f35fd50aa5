# Continuous integration and structural checks

.PHONY: ci ci-signoff ci-signoff-top ci-signoff-lane ci-flow-lane ci-flow-top ci-early-lane ci-early-top \
	check-floorplan check-floorplan-lane check-floorplan-top check-scan check-gating check-latency

comma := ,
CI_OUT := $(BUILD)/ci
CI_THREADS ?= 4
# The two levels' sign-off runs go side by side, and their mutants took 970 s each at four
# jobs, which put CI at 1,295 s (run 64), over its 20 minutes
CI_SIGNOFF_THREADS ?= 6

# Last lane stage of the flow in CI, the first with scan stitched, scan_en buffered and the spares placed
CI_STAGE := 7_1_spares
LEC_STAGE := $(CI_STAGE)
LEC_THREADS := $(CI_THREADS)
include tools/lec.mk

PYTHON ?= python3
YOSYS ?= yosys
SIGNOFF ?= signoff

# Sign-off checks on the sources: mutants, which both levels pass or list in signoff/pending,
# and coverage, on since RTL freeze
CI_MUTANTS ?= 1
CI_COVERAGE ?= 1
CI_SOURCE_CHECKS := $(if $(filter 1,$(CI_COVERAGE)),$(comma)coverage)$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

# Steps in the order that CI runs them
CI_STEPS := signoff flow-lane flow-top check-sdc-pin-case lec-lane early-lane early-top \
	check-floorplan check-scan check-gating check-latency check-ir-cases check-clock-cases check-mutant-proof \
	check-abort-case check-gate-rule-cases check-power-report-cases check-site-bins-spoiled check-site-mask-spoiled \
	check-register-reset-spoiled check-spares-ci check-spares-cases-ci check-antenna-strict-case

# Simulation and proof steps that read only the sources, and run one after another beside the
# rest, which leaves their logs in the same order. Their build folders (build/sim,
# build/checks, build/ci/site_bins, build/ci/site_mask, build/ci/register_reset) are no other step's.
CI_BESIDE := check-mutant-proof check-abort-case check-gate-rule-cases check-site-bins-spoiled check-site-mask-spoiled \
	check-register-reset-spoiled

# Run every step, even after a failure, and count the results. A failing structural check that
# signoff/pending lists under its target name is open and does not fail the run. Sign-off keeps
# its own rows there. A step of CI_BESIDE that stopped without its result fails.
ci:
	@mkdir -p $(CI_OUT)/logs
	@rm -f $(CI_OUT)/logs/*.result; \
	( for step in $(CI_BESIDE); do \
	    begin=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step > $(CI_OUT)/logs/$$step.log 2>&1; status=$$?; \
	    echo "$$status $$(( $$(date +%s) - begin ))" > $(CI_OUT)/logs/$$step.result; \
	  done ) & beside=$$!; \
	passed=0; failed=0; open=""; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  begin=$$(date +%s); \
	  target=$$step; case $$step in check-*|lec-*) ;; *) target=ci-$$step;; esac; \
	  if [ -n "$$(echo ' $(CI_BESIDE) ' | grep -F " $$step ")" ]; then \
	    while [ ! -f $(CI_OUT)/logs/$$step.result ] && kill -0 $$beside 2> /dev/null; do sleep 5; done; \
	    cat $(CI_OUT)/logs/$$step.log 2> /dev/null; \
	    read status took < $(CI_OUT)/logs/$$step.result 2> /dev/null || { status=1; took=unknown; }; \
	    note=" beside the others"; \
	  else \
	    $(MAKE) --no-print-directory $$target 2>&1 | tee $(CI_OUT)/logs/$$step.log; status=$${PIPESTATUS[0]}; \
	    took=$$(( $$(date +%s) - begin )); note=""; \
	  fi; \
	  if [ "$$status" = 0 ]; then \
	    result=PASS; passed=$$((passed + 1)); \
	  elif [ "$${step#check-}" != "$$step" ] && [ -f signoff/pending ] && grep -q "^$$step[[:space:]]" signoff/pending; then \
	    result=OPEN; passed=$$((passed + 1)); open="$$open $$step"; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  echo "$$result $$step ($$took s$$note)"; \
	done; \
	wait; \
	echo "== ci took $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$open" ]; then echo "open, listed in signoff/pending:$$open"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sign-off on the sources, at both levels, each with its own bench
# SIGNOFF PARTIAL passes, SIGNOFF FAIL or ERROR fails.
# $(call ci_signoff,CONFIG,OPTIONS,OUT)
define ci_signoff
	@$(SIGNOFF) run $(1) -j $(CI_SIGNOFF_THREADS) $(2) --out $(3) 2>&1 | tee $(3).log; status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] || grep -q '^SIGNOFF \(FAIL\|ERROR\)' $(3).log; then exit 1; fi
endef

ci-signoff-top:
	@mkdir -p $(CI_OUT)
	$(call ci_signoff,signoff/concentrator.toml,--only lock$(comma)design$(comma)bench$(CI_SOURCE_CHECKS),$(CI_OUT)/concentrator)

ci-signoff-lane:
	@mkdir -p $(CI_OUT)
	$(call ci_signoff,signoff/stats_lane.toml,--only lock$(comma)design$(comma)bench$(CI_SOURCE_CHECKS),$(CI_OUT)/stats_lane)

# Both levels side by side, each on CI_SIGNOFF_THREADS threads, their outputs kept apart: together they are
# most of the CI run
ci-signoff:
	@$(MAKE) --no-print-directory -j2 --output-sync=target ci-signoff-top ci-signoff-lane

# Run a check script in the router and show what it measured: $(call ci_script,ENVIRONMENT,SCRIPT,LOG,LINES)
define ci_script
	@mkdir -p $(CI_OUT)
	@$(1) $(PNR) $(PNR_FLAGS) $(2) > $(3) 2>&1; status=$$?; grep -h '$(4)' $(3); \
	if [ $$status -ne 0 ]; then grep -h '^Error\|ERROR' $(3) | tail -n 5; exit 1; fi
endef
CI_CHECK_LINES := ^stats_lane\|^concentrator\|^utilization\|^cells\|^chain\|^unchained\|^scan_en\|^ports\|^ok\|^FAIL

# Lane flow through global placement, scan stitch and repair. The grid stage already stops on a
# supply shape cut off its net. The constraint check covers both modes on the synthesized netlist,
# and the placed check holds the database to its constraints, macros and supplies.
ci-flow-lane: $(LANE)/$(CI_STAGE).odb $(LANE)/sdc_check.log
	$(call ci_script,$(LANE_ENV) CHECK_STAGE=$(CI_STAGE),scripts/check_placed.tcl,$(CI_OUT)/placed_lane.log,$(CI_CHECK_LINES))

# Top synthesis, with its constraint check, for the early sign-off and the latency and gating checks
ci-flow-top: $(TOP)/synth.v $(TOP)/sdc_check.log

ci-early-lane: $(LANE)/$(CI_STAGE).odb
	$(call ci_signoff,signoff/stats_lane.toml,--early $(LANE)/$(CI_STAGE).def,$(CI_OUT)/stats_lane.early)

ci-early-top: $(TOP)/synth.v
	$(call ci_signoff,signoff/concentrator.toml,--early $(TOP)/synth.v,$(CI_OUT)/concentrator.early)

# Structural checks. Floorplan and scan read the lane's latest database, or CHECK_STAGE, and the
# top's latest once it has one, or a stitched one.
CHECK_STAGE ?=

# Both halves run, so that a lane failure still shows the top's figures; the target fails if either does
check-floorplan:
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan-lane || status=1; \
	$(MAKE) --no-print-directory check-floorplan-top || status=1; \
	exit $$status

check-floorplan-lane:
	$(call ci_script,$(LANE_ENV) CHECK_STAGE=$(CHECK_STAGE),scripts/check_floorplan.tcl,$(CI_OUT)/floorplan_lane.log,$(CI_CHECK_LINES))

check-floorplan-top:
	$(if $(wildcard $(TOP)/[0-9]*_*.odb),$(call ci_script,$(TOP_LAYOUT_ENV),scripts/check_floorplan.tcl,$(CI_OUT)/floorplan_top.log,$(CI_CHECK_LINES)),@echo "concentrator: no database, top floorplan not checked")

check-scan:
	$(call ci_script,$(LANE_ENV) CHECK_STAGE=$(CHECK_STAGE),scripts/check_scan.tcl,$(CI_OUT)/scan_lane.log,$(CI_CHECK_LINES))
	$(if $(wildcard $(TOP)/5_stitch.odb),$(call ci_script,$(TOP_LAYOUT_ENV),scripts/check_scan.tcl,$(CI_OUT)/scan_top.log,$(CI_CHECK_LINES)),@echo "concentrator: no stitched database, top scan not checked")

# Both synthesized levels as one JSON netlist, with the kit's cells as boxes
$(CI_OUT)/netlist.json: $(LANE)/synth.v $(TOP)/synth.v
	@mkdir -p $(@D)
	@echo "netlist of both levels for tracing"
	@$(YOSYS) -q -l $(CI_OUT)/netlist.log -p "read_liberty -lib $(CELL_LIB_SLOW); \
	read_liberty -lib $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib; read_liberty -lib $(SRAM_DIR)/lib/$(BUFFER)_slow_1p08V_125C.lib; \
	read_verilog $^; hierarchy -top concentrator; write_json $@" > /dev/null || { tail -n 20 $(CI_OUT)/netlist.log; exit 1; }

check-gating: $(CI_OUT)/netlist.json
	@$(PYTHON) scripts/check_gating.py --netlist $< --lib $(CELL_LIB_SLOW)

check-latency: $(CI_OUT)/netlist.json
	@$(PYTHON) scripts/check_latency.py --netlist $< --lib $(CELL_LIB_SLOW)

# The same two checks on the routed netlists that the own checks read
.PHONY: check-gating-routed check-latency-routed
$(CHECKS)/netlist_routed.json: $(LANE_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	@mkdir -p $(@D)
	@echo "routed netlists of both levels for tracing"
	@$(YOSYS) -q -l $(CHECKS)/netlist_routed.log -p "read_liberty -lib $(CELL_LIB_SLOW); \
	read_liberty -lib $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib; read_liberty -lib $(SRAM_DIR)/lib/$(BUFFER)_slow_1p08V_125C.lib; \
	read_verilog $^; hierarchy -top concentrator; write_json $@" > /dev/null || { tail -n 20 $(CHECKS)/netlist_routed.log; exit 1; }

check-gating-routed: $(CHECKS)/netlist_routed.json
	@$(PYTHON) scripts/check_gating.py --netlist $< --lib $(CELL_LIB_SLOW)

check-latency-routed: $(CHECKS)/netlist_routed.json
	@$(PYTHON) scripts/check_latency.py --netlist $< --lib $(CELL_LIB_SLOW)

# Copies of the sources with a fault each in the register block, one patch a case, in a folder of
# tests/cases. The top bench must fail every copy in the runs named, and pass the unspoiled sources
# in the same runs. Each case's copy and runs go to build/ci/NAME.
.PHONY: check-site-bins-spoiled check-site-mask-spoiled check-register-reset-spoiled
SPOILED_RTL_FILES = $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*/*_pkg.sv))) \
	$(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv)))

# $(call spoiled_sim,BUILD FOLDER,RUNS,FOLDER HOLDING rtl,BENCH VARIABLES)
spoiled_sim = $(MAKE) --no-print-directory -f tools/sim.mk sim-all SIM_BUILD=$(1) SIM_TESTS="$(2)" $(4) \
	$(if $(3),SIM_RTL="$(addprefix $(3)/,$(SPOILED_RTL_FILES))")

# $(call spoiled_check,NAME,RUNS[,BENCH VARIABLES]), the top bench unless the variables name another
define spoiled_check
	@start=$$(date +%s); mkdir -p $(CI_OUT)/$(1); \
	echo "$(1) spoiled: unspoiled sources, runs $(2)"; \
	$(call spoiled_sim,$(CI_OUT)/$(1)/unspoiled,$(2),,$(3)) > $(CI_OUT)/$(1)/unspoiled.log 2>&1; \
	status=$$?; grep 'BENCH' $(CI_OUT)/$(1)/unspoiled.log; \
	[ $$status -eq 0 ] || { tail -n 20 $(CI_OUT)/$(1)/unspoiled.log; echo "$(1) spoiled: the unspoiled sources fail"; exit 1; }; \
	for case in $(sort $(wildcard tests/cases/$(1)/*.patch)); do \
	  name=$$(basename $$case .patch); \
	  copy=$(CI_OUT)/$(1)/$$name; \
	  echo "$(1) spoiled: $$name: $$(head -n 1 $$case)"; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	  patch -s -p1 --no-backup-if-mismatch -d $$copy < $$case || { echo "$(1) spoiled: $$name does not apply"; exit 1; }; \
	  $(call spoiled_sim,$$copy/sim,$(2),$$copy,$(3)) > $$copy/sim.log 2>&1; \
	  for test in $(2); do \
	    result=$$(grep -sE '^BENCH (PASS|FAIL)' $$copy/sim/logs/$$test.log | tail -n 1); \
	    first=$$(grep -sm 1 '^ERROR' $$copy/sim/logs/$$test.log); \
	    echo "$$result" | grep -q '^BENCH FAIL' || { tail -n 20 $$copy/sim.log; echo "$(1) spoiled: $$name $$test: $${result:-no result}"; exit 1; }; \
	    echo "$(1) spoiled: $$name $$test: $$result, first error at $${first#ERROR }"; \
	  done; \
	done; \
	echo "$(1) spoiled: every case fails, took $$(( $$(date +%s) - start )) s"
endef

# The site verdict register of release 1.2, and the SITE_BINS clear mask and identifier of release 1.4
SITE_BINS_SPOILED_TESTS ?= skew registers
SITE_MASK_SPOILED_TESTS ?= registers

check-site-bins-spoiled:
	$(call spoiled_check,site_bins,$(SITE_BINS_SPOILED_TESTS))

check-site-mask-spoiled:
	$(call spoiled_check,site_mask,$(SITE_MASK_SPOILED_TESTS))

# The register reset bench at the top's ports, built on the top bench's class and model: its runs
# read registers after a core reset that no command follows, which no top bench run does
RESET_BENCH_FILES := model/csi2_pkg.sv model/okanagan_model_pkg.sv tb/concentrator_if.sv tb/bench_pkg.sv \
	tb/concentrator_reset_tb.sv
REGISTER_RESET_SPOILED_TESTS ?= last_command_reset

check-register-reset-spoiled:
	$(call spoiled_check,register_reset,$(REGISTER_RESET_SPOILED_TESTS),SIM_TOP=concentrator_reset_tb SIM_BENCH="$(RESET_BENCH_FILES)")
