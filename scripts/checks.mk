# Scan, reset, power and flat timing checks

include tools/checks.mk

.PHONY: check-scan-shift check-xprop check-power check-power-150 check-ir check-ir-150 check-ir-cases check-clock check-clock-cases check-flat-timing

CHECKS ?= $(BUILD)/checks
POWER_DIR ?= $(BUILD)/power
CHECK_LEVELS ?= stats_lane concentrator

# Routed views of each level, exported by the flow from its final stage: the netlist and the
# extracted wires of each corner. The checks read these and never the sign-off folder, which every
# sign-off run empties before it plants its faults.
LANE_SIGNOFF ?= $(BUILD)/signoff/stats_lane
TOP_SIGNOFF ?= $(BUILD)/signoff/concentrator
LANE_VIEWS_DIR := $(LANE)/views
TOP_VIEWS_DIR := $(TOP)/views
LANE_CHECK_NETLIST ?= $(LANE_VIEWS_DIR)/stats_lane.v
lane_check_spef = $(LANE_VIEWS_DIR)/stats_lane_$(1).spef

# $(call export_views,ENVIRONMENT,STAGE,FOLDER,LOG)
export_views = $(1) EXPORT_STAGE=$(2) EXPORT_DIR=$(3) $(call pnr,scripts/export_views.tcl,$(4))

$(LANE_VIEWS_DIR)/stats_lane.v: $(LANE)/$(LANE_FINAL).odb scripts/export_views.tcl flow/lib/common.tcl
	@echo "stats_lane: views of $(LANE_FINAL) for the own checks"
	@mkdir -p $(@D)
	@$(call export_views,$(LANE_ENV),$(LANE_FINAL),$(@D),$(@D)/export.log)

$(TOP_VIEWS_DIR)/concentrator.v: $(TOP)/$(TOP_FINAL).odb scripts/export_views.tcl flow/lib/common.tcl
	@echo "concentrator: views of $(TOP_FINAL) for the own checks"
	@mkdir -p $(@D)
	@$(call export_views,$(TOP_LAYOUT_ENV),$(TOP_FINAL),$(@D),$(@D)/export.log)

.PHONY: check-views
check-views: $(LANE_VIEWS_DIR)/stats_lane.v $(TOP_VIEWS_DIR)/concentrator.v

# Until the top is routed, TOP_STAGE names one of its layout stages (8_clock, say), whose netlist
# and placement estimate of the wires stand in for the final views. The checks read that database
# as it is and never remake a layout stage.
TOP_STAGE ?=
ifeq ($(TOP_STAGE),)
TOP_CHECK_NETLIST ?= $(TOP_VIEWS_DIR)/concentrator.v
top_check_spef = $(TOP_VIEWS_DIR)/concentrator_$(1).spef
top_stage_views = true
else
TOP_CHECK_NETLIST ?= $(CHECKS)/$(TOP_STAGE).netlist.v
top_check_spef = $(CHECKS)/$(TOP_STAGE).estimate.spef
top_stage_views = echo "concentrator: netlist and wire estimate of $(TOP_STAGE)"; \
	$(call need,$(TOP)/$(TOP_STAGE).odb,concentrator); \
	$(TOP_LAYOUT_ENV) EXPORT_STAGE=$(TOP_STAGE) EXPORT_NETLIST=$(TOP_CHECK_NETLIST) \
	EXPORT_SPEF=$(call top_check_spef,typ) $(call pnr,scripts/export_stage.tcl,$(CHECKS)/$(TOP_STAGE).export.log)
endif

# Netlists of each level, the lane's beneath the top's
CHECK_NETLISTS_stats_lane = $(LANE_CHECK_NETLIST)
CHECK_NETLISTS_concentrator = $(TOP_CHECK_NETLIST) $(LANE_CHECK_NETLIST)
CHECK_DEFINES_stats_lane := $(call sim_define,LANE_LEVEL)
CHECK_DEFINES_concentrator :=

# Kit models of the cells and memories
CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_MODELS_stats_lane := $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v \
	$(SRAM_DIR)/verilog/$(BANK).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_MODELS_concentrator := $(CHECK_MODELS_stats_lane) \
	$(SRAM_DIR)/verilog/$(BUFFER).v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Liberty of each corner: $(call corner_libs,CORNER)
CORNER_CELLS_slow := slow_1p08V_125C
CORNER_CELLS_typ := typ_1p20V_25C
CORNER_CELLS_fast := fast_1p32V_m40C
CORNER_MEMORIES_slow := slow_1p08V_125C
CORNER_MEMORIES_typ := typ_1p20V_25C
CORNER_MEMORIES_fast := fast_1p32V_m55C
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER_CELLS_$(1)).lib \
	$(SRAM_DIR)/lib/$(BANK)_$(CORNER_MEMORIES_$(1)).lib $(SRAM_DIR)/lib/$(BUFFER)_$(CORNER_MEMORIES_$(1)).lib

# Fail unless every file exists: $(call need,FILES,CHECK)
need = for file in $(1); do [ -s $$file ] || { echo "$(2): $$file is missing"; exit 1; }; done

# Chains of the top as the stitch traces them
TOP_CHAIN_LOG ?= $(TOP)/5_stitch.log

# Elapsed seconds since $$start
elapsed = $$(( $$(date +%s) - start )) s

# Scan shift through every chain of one level: $(call scan_shift,LEVEL)
define scan_shift
echo "scan shift: $(1)"; \
start=$$(date +%s); \
log=$(CHECKS)/scan_shift.$(1).log; \
if ( $(call need,$(CHECK_NETLISTS_$(1)) $(LANE)/5_stitch.log $(if $(filter concentrator,$(1)),$(TOP_CHAIN_LOG)),scan shift) ) \
  && lengths=$$(tclsh scripts/scan_lengths.tcl $(1) $(LANE)/5_stitch.log $(LANE_CHECK_NETLIST) \
    $(TOP_CHAIN_LOG) $(TOP_CHECK_NETLIST)); then \
  $(call gate_sim,scan_shift_tb,$(CHECK_MODELS_$(1)),$(CHECK_NETLISTS_$(1)) scripts/scan_shift_tb.sv,$(CHECK_DEFINES_$(1)) $$lengths,$$log); \
  grep -E '^(scan shift|chain|ERROR|SCAN SHIFT)' $$log; \
  grep -q '^SCAN SHIFT PASS' $$log || failed=1; \
else \
  failed=1; \
fi; \
echo "scan shift: $(1) took $(elapsed)";
endef

check-scan-shift:
	@mkdir -p $(CHECKS)
	@$(top_stage_views)
	@failed=0; $(foreach level,$(CHECK_LEVELS),$(call scan_shift,$(level))) exit $$failed

# Control outputs after reset from an unknown start: $(call xprop,LEVEL)
define xprop
echo "reset check: $(1)"; \
start=$$(date +%s); \
log=$(CHECKS)/xprop.$(1).log; \
if ( $(call need,$(CHECK_NETLISTS_$(1)),reset check) ); then \
  $(call gate_sim,xprop_tb,$(CHECK_MODELS_$(1)),$(CHECK_NETLISTS_$(1)) scripts/xprop_tb.sv,$(CHECK_DEFINES_$(1)),$$log); \
  grep -E '^(reset check|ERROR|RESET CHECK)|: (known|unknown) in' $$log; \
  grep -q '^RESET CHECK PASS' $$log || failed=1; \
else \
  failed=1; \
fi; \
echo "reset check: $(1) took $(elapsed)";
endef

check-xprop:
	@mkdir -p $(CHECKS)
	@$(top_stage_views)
	@failed=0; $(foreach level,$(CHECK_LEVELS),$(call xprop,$(level))) exit $$failed

# Power of the testbench's workloads on the routed netlists, at the typical corner. The 133 MHz
# grade's runs keep their activity and logs in the checks folder, and the 150 MHz grade's in
# POWER150_WORK, each with the mode whose clocks the power analysis reads.
POWER_WORKLOADS := workload idle one_site
POWER_PERIOD_NS ?= 7.518
POWER_MODE ?= func
POWER_WORK ?= $(CHECKS)
POWER150_DIR := $(BUILD)/power150
POWER150_WORK := $(CHECKS)/power150
POWER150 := POWER_PERIOD_NS=6.667 POWER_MODE=func150 POWER_DIR=$(POWER150_DIR) POWER_WORK=$(POWER150_WORK)
POWER_BENCH := $(PACKAGE) model/csi2_pkg.sv model/okanagan_model_pkg.sv tb/concentrator_if.sv tb/bench_pkg.sv \
	tb/concentrator_tb.sv
POWER_VIEWS = $(CHECK_NETLISTS_concentrator) $(call top_check_spef,typ) $(call lane_check_spef,typ)

# One gate-level run with its net activity: $(call power_run,WORKLOAD)
define power_run
( start=$$(date +%s); \
  $(call gate_sim,concentrator_tb,$(CHECK_MODELS_concentrator),$(CHECK_NETLISTS_concentrator) $(POWER_BENCH),\
    +test=$(1) +period_ns=$(POWER_PERIOD_NS) $(call sim_activity,$(POWER_WORK)/$(1).saif,concentrator_tb.dut),\
    $(POWER_WORK)/power_$(1).sim.log); \
  echo "power: $(1) run $$(grep -E '^BENCH (PASS|FAIL)' $(POWER_WORK)/power_$(1).sim.log | tail -n 1), $(elapsed)" ) &
endef

# Power of one run's activity: $(call power_report,WORKLOAD)
define power_report
( export POWER_WORKLOAD=$(1) POWER_ACTIVITY=$(POWER_WORK)/$(1).saif POWER_REPORT=$(POWER_DIR)/$(1).rpt POWER_MODE=$(POWER_MODE); \
  $(call pnr,scripts/workload_power.tcl,$(POWER_WORK)/power_$(1).log) ) &
endef

check-power: PNR_THREADS = 1
check-power:
	@mkdir -p $(CHECKS) $(POWER_DIR) $(POWER_WORK)
	@$(top_stage_views)
	@$(call need,$(POWER_VIEWS),power)
	@echo "power: gate-level runs of $(POWER_WORKLOADS) with the core clock at $(POWER_PERIOD_NS) ns"
	@rm -f $(foreach workload,$(POWER_WORKLOADS),$(POWER_WORK)/$(workload).saif $(POWER_DIR)/$(workload).rpt)
	@$(foreach workload,$(POWER_WORKLOADS),$(call power_run,$(workload))) wait
	@echo "power: reports at the typical corner with extracted parasitics"
	@export POWER_LIBS="$(call corner_libs,typ)" LANE_NETLIST=$(LANE_CHECK_NETLIST) TOP_NETLIST=$(TOP_CHECK_NETLIST) \
	  LANE_SPEF=$(call lane_check_spef,typ) TOP_SPEF=$(call top_check_spef,typ) POWER_SCOPE=concentrator_tb/dut; \
	$(foreach workload,$(POWER_WORKLOADS),$(call power_report,$(workload))) wait
	@grep -h '^activity' $(foreach workload,$(POWER_WORKLOADS),$(POWER_WORK)/power_$(workload).log) || true
	@tclsh scripts/check_power.tcl $(POWER_DIR) $(POWER_WORK)

# The same workloads and limits with the core at 150 MHz (6.667 ns) and the receive clock at twice
# its period, as the bench derives it
check-power-150:
	@$(MAKE) --no-print-directory check-power $(POWER150)

# Flat timing of the top with every lane's netlist and parasitics, in each mode at both corners
FLAT_MODES := func func150 shift
FLAT_CORNERS := slow fast
FLAT_VIEWS = $(CHECK_NETLISTS_concentrator) $(foreach corner,$(FLAT_CORNERS),$(call top_check_spef,$(corner)) \
	$(call lane_check_spef,$(corner)))

# One session, which in the functional mode also writes the clock arrivals on both sides of the lane
# ports: $(call flat_session,MODE,CORNER)
flat_clock_report = $(CHECKS)/flat_clock_$(1).rpt
define flat_session
( FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(call corner_libs,$(2))" FLAT_REPORT=$(CHECKS)/flat_$(1)_$(2).rpt \
  FLAT_CLOCK_REPORT=$(if $(filter func,$(1)),$(call flat_clock_report,$(2))) \
  TOP_SPEF=$(call top_check_spef,$(2)) LANE_SPEF=$(call lane_check_spef,$(2)) \
  $(call pnr,scripts/flat_timing.tcl,$(CHECKS)/flat_$(1)_$(2).log) ) &
endef

check-flat-timing: PNR_THREADS = 1
check-flat-timing:
	@mkdir -p $(CHECKS)
	@$(top_stage_views)
	@$(call need,$(FLAT_VIEWS),flat timing)
	@echo "flat timing: $(FLAT_MODES) at $(FLAT_CORNERS), top $(TOP_CHECK_NETLIST)"
	@rm -f $(CHECKS)/flat_*.rpt
	@start=$$(date +%s); export LANE_NETLIST=$(LANE_CHECK_NETLIST) TOP_NETLIST=$(TOP_CHECK_NETLIST); \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner)))) wait; \
	echo "flat timing: sessions took $(elapsed)"
	@tclsh scripts/check_flat_timing.tcl $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(CHECKS)/flat_$(mode)_$(corner).rpt))

# IR drop of both levels at 1.25 times full-load power, from the reports of the last whole sign-off
# run of each level
IR_LANE_REPORT ?= $(LANE_SIGNOFF)/report.json
IR_TOP_REPORT ?= $(TOP_SIGNOFF)/report.json

check-ir:
	@tclsh scripts/check_ir.tcl $(IR_LANE_REPORT) $(IR_TOP_REPORT)

# The same at 1.25 times the 150 MHz grade's full-load power: each level's drop scales further by the
# block's full-load power at 150 MHz over that at 133 MHz, from the two grades' power reports
IR150_POWER_REPORTS = $(POWER_DIR)/workload.rpt $(POWER150_DIR)/workload.rpt

check-ir-150:
	@tclsh scripts/check_ir.tcl $(IR_LANE_REPORT) $(IR_TOP_REPORT) $(IR150_POWER_REPORTS)

# The IR check on written reports: it passes on drops within the limit and fails on a drop over it,
# a report without the figure and a missing report; with the grades' power reports it passes within
# the limit and fails on a power report without its total and on a missing one
IR_CASES := tests/cases/ir

check-ir-cases:
	@mkdir -p $(CHECKS)
	@tclsh scripts/check_ir.tcl $(IR_CASES)/lane_within.json $(IR_CASES)/top_within.json > $(CHECKS)/ir_cases.log 2>&1 \
	  || { cat $(CHECKS)/ir_cases.log; echo "ir cases: reports within the limit failed"; exit 1; }
	@echo "ir cases: reports within the limit pass"
	@for bad in top_over.json top_without_figure.json missing.json; do \
	  if tclsh scripts/check_ir.tcl $(IR_CASES)/lane_within.json $(IR_CASES)/$$bad > $(CHECKS)/ir_cases.log 2>&1; then \
	    cat $(CHECKS)/ir_cases.log; echo "ir cases: $$bad passed"; exit 1; \
	  fi; \
	  echo "ir cases: $$bad fails: $$(grep -m 1 '^FAIL' $(CHECKS)/ir_cases.log)"; \
	done
	@tclsh scripts/check_ir.tcl $(IR_CASES)/lane_within.json $(IR_CASES)/top_within.json $(IR_CASES)/power_133.rpt \
	  $(IR_CASES)/power_150.rpt > $(CHECKS)/ir_cases.log 2>&1 \
	  || { cat $(CHECKS)/ir_cases.log; echo "ir cases: the 150 MHz scale within the limit failed"; exit 1; }
	@echo "ir cases: the 150 MHz scale within the limit passes"
	@for bad in power_150_without_total.rpt missing.rpt; do \
	  if tclsh scripts/check_ir.tcl $(IR_CASES)/lane_within.json $(IR_CASES)/top_within.json $(IR_CASES)/power_133.rpt \
	      $(IR_CASES)/$$bad > $(CHECKS)/ir_cases.log 2>&1; then \
	    cat $(CHECKS)/ir_cases.log; echo "ir cases: 150 MHz scale from $$bad passed"; exit 1; \
	  fi; \
	  echo "ir cases: 150 MHz scale from $$bad fails: $$(grep -m 1 '^FAIL' $(CHECKS)/ir_cases.log)"; \
	done

# Clock insertion of both levels, from the flow's tree reports of the final stages, and the flat
# arrivals on both sides of the lane ports, which check-flat-timing writes
CLOCK_LANE_REPORT ?= $(LANE)/$(LANE_FINAL).clock.rpt
CLOCK_TOP_REPORT ?= $(TOP)/$(TOP_FINAL).ports.rpt
CLOCK_FLAT_REPORTS ?= $(call flat_clock_report,slow) $(call flat_clock_report,fast)

check-clock:
	@tclsh scripts/check_clock.tcl $(CLOCK_LANE_REPORT) $(CLOCK_TOP_REPORT) $(CLOCK_FLAT_REPORTS)

# The clock check on written reports: within the budgets it passes; a lane or a top over its
# budget, a top report without the slow corner, a flat report without a group and a missing flat
# report fail
CLOCK_CASES := tests/cases/clock
CLOCK_BAD_CASES := lane_over.rpt:top_within.rpt:flat_within.rpt lane_within.rpt:top_over.rpt:flat_within.rpt \
	lane_within.rpt:top_fast_only.rpt:flat_within.rpt lane_within.rpt:top_within.rpt:flat_without_group.rpt \
	lane_within.rpt:top_within.rpt:missing.rpt

check-clock-cases:
	@mkdir -p $(CHECKS)
	@tclsh scripts/check_clock.tcl $(addprefix $(CLOCK_CASES)/,lane_within.rpt top_within.rpt flat_within.rpt) \
	  > $(CHECKS)/clock_cases.log 2>&1 \
	  || { cat $(CHECKS)/clock_cases.log; echo "clock cases: reports within the budgets failed"; exit 1; }
	@echo "clock cases: reports within the budgets pass"
	@for reports in $(CLOCK_BAD_CASES); do \
	  if tclsh scripts/check_clock.tcl $$(echo $$reports | tr : '\n' | sed 's|^|$(CLOCK_CASES)/|') \
	      > $(CHECKS)/clock_cases.log 2>&1; then \
	    cat $(CHECKS)/clock_cases.log; echo "clock cases: $$reports passed"; exit 1; \
	  fi; \
	  echo "clock cases: $$reports fails: $$(grep -m 1 '^FAIL' $(CHECKS)/clock_cases.log)"; \
	done

# Equivalence of the surviving mutant of the limit write decode, which sign-off's own proof
# leaves undecided: the compare with bit 0 inverted equals the design's for every address, and
# the same proof fails with bit 1 inverted
MUTANT_PROOF := tests/cases/mutants/limit_compare.sv

.PHONY: check-mutant-proof
check-mutant-proof:
	@mkdir -p $(CHECKS)
	@$(YOSYS) -q -l $(CHECKS)/mutant_proof.log -p "read_verilog -sv $(MUTANT_PROOF); prep -top limit_compare_bit0; \
	  sat -prove same 1 -verify" > /dev/null || { tail -n 5 $(CHECKS)/mutant_proof.log; echo "mutant proof: bit 0 not proved"; exit 1; }
	@echo "mutant proof: limit compare with bit 0 inverted equals the design's for all 16 addresses"
	@if $(YOSYS) -q -l $(CHECKS)/mutant_proof_bad.log -p "read_verilog -sv $(MUTANT_PROOF); prep -top limit_compare_bit1; \
	  sat -prove same 1 -verify" > /dev/null 2>&1; then echo "mutant proof: bit 1 proved, which it must not be"; exit 1; fi
	@grep -q 'proof did fail' $(CHECKS)/mutant_proof_bad.log \
	  || { tail -n 5 $(CHECKS)/mutant_proof_bad.log; echo "mutant proof: bit 1 stopped without a failed proof"; exit 1; }
	@echo "mutant proof: with bit 1 inverted the proof fails, as it must"
	@$(MAKE) --no-print-directory mutant-proof-lane

# The lane's drawn mutant that leaves the event queue's entries without reset, which sign-off's
# proof stops on its conflict limit: the queue's valid, ready, busy and valid head agree with the
# design's in every cycle, and lane control, the head's only reader, ignores the head's fields
# while it is not valid. The check_cancel mutant in check_low adds one check_low pulse after a
# command, which changes no output of lane control. Each proof has a miter that must fail.
MUTANT_CASES := tests/cases/mutants
MUTANT_PROOF_DIR = $(CHECKS)/mutant_proof
LANE_CONTROL_FILES := rtl/common/okanagan_pkg.sv rtl/lane/lane_control.sv

# $(call mutant_proof,LOG,TOP,FILES): the proof must pass
mutant_proof = scripts/prove_miter.sh $(MUTANT_PROOF_DIR)/$(1).log $(2) $(3) || exit 1
# $(call mutant_proof_fails,LOG,TOP,FILES): the proof must find a failing cycle
mutant_proof_fails = scripts/prove_miter.sh $(MUTANT_PROOF_DIR)/$(1).log $(2) $(3); \
	test $$? -eq 1 || { echo "mutant proof: $(2) did not fail"; exit 1; }

.PHONY: mutant-proof-lane
mutant-proof-lane:
	@rm -rf $(MUTANT_PROOF_DIR) && mkdir -p $(MUTANT_PROOF_DIR)/copy
	@cp -r rtl $(MUTANT_PROOF_DIR)/copy/
	@sed '1d' $(MUTANT_CASES)/queue_entry_reset.patch | patch -s -p1 -d $(MUTANT_PROOF_DIR)/copy
	@sed 's/^module event_queue /module event_queue_mutant /' $(MUTANT_PROOF_DIR)/copy/rtl/lane/event_queue.sv \
	  > $(MUTANT_PROOF_DIR)/event_queue_mutant.sv
	@$(call mutant_proof,queue,queue_miter,rtl/lane/event_queue.sv $(MUTANT_PROOF_DIR)/event_queue_mutant.sv $(MUTANT_CASES)/queue_miter.sv)
	@$(call mutant_proof_fails,queue_any_cycle,queue_miter_any_cycle,rtl/lane/event_queue.sv $(MUTANT_PROOF_DIR)/event_queue_mutant.sv $(MUTANT_CASES)/queue_miter.sv)
	@$(call mutant_proof,head,head_miter,$(LANE_CONTROL_FILES) $(MUTANT_CASES)/head_miter.sv)
	@$(call mutant_proof_fails,head_any_cycle,head_miter_any_cycle,$(LANE_CONTROL_FILES) $(MUTANT_CASES)/head_miter.sv)
	@$(call mutant_proof,cancel,cancel_miter,$(LANE_CONTROL_FILES) $(MUTANT_CASES)/cancel_miter.sv)
	@$(call mutant_proof_fails,cancel_any_cycle,cancel_miter_any_cycle,$(LANE_CONTROL_FILES) $(MUTANT_CASES)/cancel_miter.sv)

# The twelve testbench runs with the root gate rule checked at every lane and site, in a build of
# their own beside the plain runs
GATE_SIM_BUILD ?= $(BUILD)/sim

.PHONY: check-gate-rule check-gate-rule-cases
check-gate-rule:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f tools/sim.mk sim-gate-rule SIM_BUILD=$(GATE_SIM_BUILD); status=$$?; \
	echo "gate rule: build and runs took $(elapsed)"; exit $$status

# Lane copies whose root gate is held open, one a patch. Each copy must fail every run it gets with
# the check's message, and the unpatched lane must pass first.
GATE_CASES := $(sort $(wildcard tests/cases/gate/*.patch))
GATE_CASE_TESTS ?= idle one_site

check-gate-rule-cases: check-gate-rule
	@for case in $(GATE_CASES); do \
	  name=$$(basename $$case .patch); \
	  copy=$(CHECKS)/gate_cases/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	  patch -s -p1 -d $$copy < $$case || { echo "gate cases: $$name does not apply"; exit 1; }; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f tools/sim.mk sim-gate-rule SIM_GATE_BUILD=$$copy/sim SIM_GATE_RTL_DIR=$$copy/rtl \
	    SIM_GATE_TESTS="$(GATE_CASE_TESTS)" > $$copy/sim.log 2>&1; then \
	    cat $$copy/sim.log; echo "gate cases: $$name passed"; exit 1; \
	  fi; \
	  for test in $(GATE_CASE_TESTS); do \
	    first=$$(grep -m 1 'gate rule: .*held open' $$copy/sim/logs/$$test.log 2>/dev/null); \
	    [ -n "$$first" ] || { cat $$copy/sim.log; echo "gate cases: $$name $$test failed without the check's message"; exit 1; }; \
	    echo "gate cases: $$name $$test fails: $${first#*gate rule: }"; \
	  done; \
	  echo "gate cases: $$name took $(elapsed)"; \
	done

# The lane bench against a column check that counts one more group after a command: the control
# run must fail in the abort sweep
.PHONY: check-abort-case
check-abort-case:
	@$(MAKE) --no-print-directory -f tools/sim.mk sim-lane-abort-case SIM_BUILD=$(BUILD)/sim
